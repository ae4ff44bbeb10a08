# BIST MODE OF THE 100 MHZ GRADE
set grade_dir [file dirname [info script]]
source [file join $grade_dir grade.sdc]
source [file join $grade_dir func_mode.sdc]
source [file join $grade_dir bist_mode.sdc]
