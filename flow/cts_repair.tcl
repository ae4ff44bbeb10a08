source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load_corners.tcl

set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layers $clock_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_dont_use $layout_dont_use

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the constraints are read again now
# that it stands.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
guard_macro_hold
estimate_parasitics -placement

proc report_slack { title } {
  foreach corner $::scenes {
    set scene [sta::find_corner $corner]
    puts [format "%s, %s corner: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $title $corner \
      [expr { 1e9 * [sta::worst_slack_scene $scene max] }] [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene max] }] \
      [expr { 1e9 * [sta::worst_slack_scene $scene min] }] [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene min] }]]
  }
}
report_slack "after the tree"

# DESIGN RULES AND SETUP
# At the slow corner. The scan enable and test mode ports are held by case analysis in this mode, and
# get their buffer trees only when asked.
if { "slow" in $flow_corners } {
  repair_design -case_ports -slew_margin $slew_margin -max_utilization $repair_max_utilization
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
}

# HOLD
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
report_slack "after repair"

# DETAILED PLACEMENT
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# CHECKPOINT
write_db $::env(OUT)/$top.odb
write_def $::env(OUT)/$top.def

# REPORTS
estimate_parasitics -placement
set reports $::env(OUT)
report_slack "placed"
report_design_area
report_clock_latency -digits 3
foreach corner $flow_corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
