# FUNC MODE OF THE LAYOUT WITH SPARE CELLS
# The 100 MHz part's figures and mode constraints, and the grade's bound on the shift paths from the
# lockup latches, which holds at any period
set spares_dir [file dirname [info script]]
set mode_dir [file join $spares_dir .. .. constraints]
source [file join $mode_dir grade.sdc]
source [file join $mode_dir func_mode.sdc]
source [file join $mode_dir shift_paths.sdc]
