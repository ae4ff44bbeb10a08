# FUNC MODE OF THE 111 MHZ GRADE
# The grade's figures, the mode's constraints of the 100 MHz part, which read them, and the grade's
# own exceptions
set grade_dir [file dirname [info script]]
set mode_dir [file join $grade_dir .. .. constraints]
source [file join $grade_dir grade.sdc]
source [file join $mode_dir func_mode.sdc]
source [file join $mode_dir shift_paths.sdc]
