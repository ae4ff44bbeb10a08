source flow/settings.tcl
source flow/load.tcl

# ESTIMATES
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layers $clock_wire_layers
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use

# GLOBAL PLACEMENT
set options [list -density $place_density -random_seed $place_seed]
if { $place_timing_driven } { lappend options -timing_driven }
global_placement {*}$options

# CHECKPOINT
write_db $::env(OUT)/$top.odb
write_def $::env(OUT)/$top.def
