# SCAN MODE OF THE LAYOUT WITH SPARE CELLS
set spares_dir [file dirname [info script]]
set mode_dir [file join $spares_dir .. .. constraints]
source [file join $mode_dir grade.sdc]
source [file join $mode_dir scan_mode.sdc]
