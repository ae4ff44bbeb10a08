source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load_corners.tcl

set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layers $clock_wire_layers
set_dont_use $layout_dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
guard_macro_hold

proc report_slack { title } {
  foreach corner $::scenes {
    set scene [sta::find_corner $corner]
    puts [format "%s, %s corner: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $title $corner \
      [expr { 1e9 * [sta::worst_slack_scene $scene max] }] [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene max] }] \
      [expr { 1e9 * [sta::worst_slack_scene $scene min] }] [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene min] }]]
  }
}

# LAYERS
# Signals keep to Metal2 to Metal5. The trunk from the root buffer to the spine climbs on TopMetal1
# alone, and the two spine branches take Metal5 along the spine and TopMetal1 in the strap gaps to the
# taps. No other net reaches TopMetal1.
set_routing_layers -signal $signal_layers -clock $clock_route_layers
foreach { layer adjustment } $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_net_routing -layers $signal_layers [lmap net [$block getNets] { expr { [$net isSpecial] ? [continue] : [$net getName] } }]
if { [info exists clock_wide_layers] } {
  set_net_routing -layers $clock_wide_layers \
    [lmap net [$block getNets] { expr { [$net getNonDefaultRule] eq "NULL" ? [continue] : [$net getName] } }]
}
set_net_routing -layers $clock_trunk_layer clock_root
set_net_routing -layers $clock_branch_layer-$clock_trunk_layer {clock_spine_west clock_spine_east}

# CLOCK GATE ROOM
# A register abutting a clock gate's GCLK pin made the double-width clock wire taper for 5.9 um into
# it (run S6), so each gate keeps a free site on either side from here on.
set_placement_padding -masters $clock_gate_master -left $clock_gate_padding -right $clock_gate_padding

# Each TopMetal1 strap drops a via stack onto every rail beneath it, which leaves no room on Metal2
# to Metal4 for a double-width wire. A clock gate whose CLK or GCLK pin lay 0.3 and 1.4 um beside such a
# column tapered its GCLK wire for 5.5 to 8 um (run S7), so such gates are moved sideways out of the
# column, the shorter way, and locked while the other cells are legalized around them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set columns {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$box getDX] } { continue }
      lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set clearance [expr { round($strap_pin_clearance * $dbu) }]
set moved_gates {}
set taken [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $clock_gate_master } { continue }
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getNonDefaultRule] eq "NULL" } { continue }
    set box [$iterm getBBox]
    lappend pins_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  if { [llength $pins_x] == 0 } { continue }
  set box [$inst getBBox]
  set low_pin [tcl::mathfunc::min {*}$pins_x]
  set high_pin [tcl::mathfunc::max {*}$pins_x]
  set offsets {}
  foreach column $columns {
    lassign $column x0 x1 y0 y1
    if { [$box yMax] <= $y0 || [$box yMin] >= $y1 } { continue }
    if { $high_pin < $x0 - $clearance || $low_pin > $x1 + $clearance } { continue }
    set left [expr { ($x0 - $clearance) - $high_pin - 1 }]
    set right [expr { ($x1 + $clearance) - $low_pin + 1 }]
    set offsets [expr { -$left < $right ? [list $left $right] : [list $right $left] }]
    break
  }
  if { [llength $offsets] == 0 } { continue }
  set spans [expr { [dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {} }]
  set room [expr { ($clock_gate_padding + 1) * $site_width }]
  set free 0
  foreach offset $offsets {
    set sites [expr { $offset < 0 ? floor(double($offset) / $site_width) : ceil(double($offset) / $site_width) }]
    set x [expr { [$box xMin] + int($sites) * $site_width }]
    set free 1
    foreach span $spans {
      if { $x < [lindex $span 1] + $room && $x + [$box getDX] + $room > [lindex $span 0] } { set free 0 }
    }
    if { $free } { break }
  }
  if { !$free } { continue }
  dict lappend taken [$box yMin] [list $x [expr { $x + [$box getDX] }]]
  lassign [$inst getLocation] origin_x origin_y
  $inst setLocation [expr { $origin_x + $x - [$box xMin] }] $origin_y
  $inst setPlacementStatus LOCKED
  lappend moved_gates $inst
}
detailed_placement -max_displacement $max_displacement
foreach inst $moved_gates { $inst setPlacementStatus PLACED }
puts "clock gates moved out of strap columns: [llength $moved_gates]"

# GLOBAL ROUTE
# Overflow stops the stage here, with the congestion report beside the log.
global_route -congestion_report_file $::env(OUT)/congestion.rpt -guide_file $::env(OUT)/route.guide -verbose
estimate_parasitics -global_routing
report_slack "global route"

# REPAIR ON ROUTES
repair_design -slew_margin $slew_margin -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement -max_displacement $max_displacement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion.rpt
estimate_parasitics -global_routing
report_slack "repaired"

# ANTENNAS
# Diodes alone, while the rows still have room. Bridges would climb above the wire, which takes
# Metal5 nets onto TopMetal1.
repair_antennas $antenna_diode -diode_only -ratio_margin $antenna_margin
detailed_placement -max_displacement $max_displacement
check_placement
global_connect
puts "antenna nets on global routes: [check_antennas]"

# CHECKPOINT
write_guides $::env(OUT)/route.guide
write_db $::env(OUT)/$top.odb
write_def $::env(OUT)/$top.def

# REPORTS
set reports $::env(OUT)
estimate_parasitics -global_routing
report_slack "checkpoint"
report_design_area
foreach corner $flow_corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach net {clock_root clock_spine_west clock_spine_east} {
  catch { puts "$net: [grt::route_layer_lengths [$block findNet $net]]" }
}
