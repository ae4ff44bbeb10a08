# FUNCTIONAL MODE OF THE 100 MHZ PART
# With the grade's bound on the shift paths from the lockup latches, which holds at any period
set mode_dir [file dirname [info script]]
source [file join $mode_dir grade.sdc]
source [file join $mode_dir func_mode.sdc]
source [file join $mode_dir shift_paths.sdc]
