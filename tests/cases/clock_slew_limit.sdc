source [file join [file dirname [info script]] ../../flow/constraints/func.sdc]

# A clock-path transition limit that no tree can meet
set_max_transition 0.01 -clock_path [all_clocks]
