# BIST MODE OF THE 100 MHZ PART
set mode_dir [file dirname [info script]]
source [file join $mode_dir grade.sdc]
source [file join $mode_dir func_mode.sdc]
source [file join $mode_dir bist_mode.sdc]
source [file join $mode_dir shift_paths.sdc]
