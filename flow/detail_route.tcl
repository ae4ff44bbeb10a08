source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load_corners.tcl

set_dont_use $layout_dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_net_routing -layers $signal_layers [lmap net [$block getNets] { expr { [$net isSpecial] ? [continue] : [$net getName] } }]
if { [info exists clock_wide_layers] } {
  set_net_routing -layers $clock_wide_layers \
    [lmap net [$block getNets] { expr { [$net getNonDefaultRule] eq "NULL" ? [continue] : [$net getName] } }]
}
set trunk_nets {clock_root clock_spine_west clock_spine_east}
set bridge_layers Metal2-Metal4
set_net_routing -layers $clock_trunk_layer clock_root
set_net_routing -layers $clock_branch_layer-$clock_trunk_layer {clock_spine_west clock_spine_east}
if { ![grt::have_routes_in_db] } { read_guides [file dirname $::env(IN)]/route.guide }

# DECOUPLING CELLS
# The rows take decap cells in three gaps out of four before routing, so that the router sees their
# Metal1 plates. They lift the front-end density, which the channels around the core alone cannot
# bring to the kit's minimum, and decouple the supply. The fourth gap stays free for repairs after
# routing, and the decaps are locked so that those repairs leave them in place.
# The narrowest fill cells take what is left of each gap, only to let the placer finish, and go again.
filler_placement -prefix DECAP_ [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
set decap_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master in $filler_cells && [string match DECAP_* [$inst getName]] } { odb::dbInst_destroy $inst }
  if { $master ni $decap_cells } { continue }
  if { $decap_count % 4 < $decap_share } {
    $inst setPlacementStatus LOCKED
  } else {
    odb::dbInst_destroy $inst
  }
  incr decap_count
}

# Wide clock wires need room to reach their pins, so no decap stays within a few microns of a clock
# tree cell, in its own row and the rows above and below.
set clock_cells {}
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } { continue }
  if { [regexp {^(clknet_|clock_)} [[$output getNet] getName]] } { lappend clock_cells [$inst getBBox] }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clearance [expr { round($decap_clock_clearance * $dbu) }]
set near_clock [dict create]
foreach box $clock_cells {
  dict lappend near_clock [expr { [$box yMin] / $row_height }] [list [expr { [$box xMin] - $clearance }] [expr { [$box xMax] + $clearance }]]
}

# The clock gates keep the free sites that placement left beside them, for the GCLK wire
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set near_gate [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $clock_gate_master } { continue }
  set box [$inst getBBox]
  dict lappend near_gate [expr { [$box yMin] / $row_height }] \
    [list [expr { [$box xMin] - $clock_gate_padding * $site_width }] [expr { [$box xMax] + $clock_gate_padding * $site_width }]]
}
set cleared 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $decap_cells } { continue }
  set box [$inst getBBox]
  set row [expr { [$box yMin] / $row_height }]
  set beside 0
  foreach near [list [expr { $row - 1 }] $row [expr { $row + 1 }]] {
    if { ![dict exists $near_clock $near] } { continue }
    foreach span [dict get $near_clock $near] {
      if { [$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1] } { set beside 1 }
    }
  }
  if { [dict exists $near_gate $row] } {
    foreach span [dict get $near_gate $row] {
      if { [$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1] } { set beside 1 }
    }
  }
  if { $beside } {
    odb::dbInst_destroy $inst
    incr cleared
  }
}
puts "decaps taken out beside clock tree cells and clock gates: $cleared"
puts "decap cells: [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^sg13g2_decap}]] of $decap_count gaps"

# FILLER CELLS
filler_placement $filler_cells
global_connect
check_placement

# DETAILED ROUTE
# The clock trunk and its branches are routed first, so that they keep the strap gaps and spine tracks
# that global routing gave them. The router's own antenna cure is left out, for the same reason as at
# global routing. Nets into the macros have no rows near their pins, inside the halos, so what is left
# is cured by repair on the detailed routes, with bridges, and their layers are checked below.
set route_options [list -or_seed $route_seed -verbose 1 -skip_antennas \
  -bottom_routing_layer Metal1 -top_routing_layer $clock_trunk_layer]
detailed_route -output_drc $::env(OUT)/drc.rpt {*}$route_options \
  -first_nets {clock_root clock_spine_west clock_spine_east}

# ANTENNAS
# Diodes come first, since a bridge over a Metal5 wire climbs to the trunk layer
set antenna_nets [check_antennas -report_file $::env(OUT)/antenna.rpt]
for { set round 1 } { $antenna_nets > 0 && $round <= 3 } { incr round } {
  remove_fill_cells
  repair_antennas $antenna_diode -ratio_margin $antenna_margin {*}[expr { $round == 1 ? "-diode_only" : "" }]
  detailed_placement -max_displacement $max_displacement
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $::env(OUT)/drc.rpt {*}$route_options
  set antenna_nets [check_antennas -report_file $::env(OUT)/antenna.rpt]
  puts "antenna round $round: $antenna_nets nets left"
}
puts "antenna nets: $antenna_nets"

# TRUNK LAYER
# Only the clock trunk may lie on TopMetal1. A bridge over a Metal5 wire into a macro, where no diode
# fits, climbs there: such a net loses its wire and is routed again, asked to keep below Metal5, and
# the stage stops if any signal net is still on TopMetal1. The routed nets are read back from the DEF.
proc stray_nets { def_file } {
  global clock_trunk_layer trunk_nets
  write_def $def_file
  set top_layer_nets {}
  set def [open $def_file]
  set in_nets 0
  while { [gets $def line] >= 0 } {
    if { [regexp {^NETS } $line] } { set in_nets 1 }
    if { [regexp {^END NETS} $line] } { break }
    if { !$in_nets } { continue }
    regexp {^\s*- (\S+)} $line -> net
    if { [string match "* $clock_trunk_layer *" $line] } { dict set top_layer_nets $net 1 }
  }
  close $def
  puts "nets on $clock_trunk_layer: [dict keys $top_layer_nets]"
  return [lmap net [dict keys $top_layer_nets] { expr { $net in $trunk_nets ? [continue] : $net } }]
}
# The net's guides are made again below the trunk layer too, since the router keeps to old guides.
set stray [stray_nets $::env(OUT)/$top.def]
for { set round 1 } { [llength $stray] > 0 && $round <= 2 } { incr round } {
  set_net_routing -layers $bridge_layers $stray
  global_route -start_incremental
  foreach name $stray { odb::dbWire_destroy [[$block findNet $name] getWire] }
  global_route -end_incremental
  detailed_route -output_drc $::env(OUT)/drc.rpt {*}$route_options
  set antenna_nets [check_antennas -report_file $::env(OUT)/antenna.rpt]
  puts "rerouted below $clock_trunk_layer: $stray, antenna nets: $antenna_nets"
  set stray [stray_nets $::env(OUT)/$top.def]
}
if { [llength $stray] > 0 } { error "signal nets on $clock_trunk_layer: $stray" }

# CLOCK WIRE TAPERS
source flow/clock_tapers.tcl
set row_length [expr { double($row_height) / $dbu }]
repair_tapers $row_length $taper_rounds [concat [list -output_drc $::env(OUT)/drc.rpt] $route_options]

# CHECKPOINT
write_db $::env(OUT)/$top.odb
set markers [detailed_route -check_only -output_drc $::env(OUT)/drc_check.rpt -verbose 0]
puts "router markers: $markers"

# REPORTS
extract_parasitics -ext_model_file $extraction_rules -for_timing
foreach corner $scenes {
  set scene [sta::find_corner $corner]
  puts [format "extracted, %s corner: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $corner \
    [expr { 1e9 * [sta::worst_slack_scene $scene max] }] [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene max] }] \
    [expr { 1e9 * [sta::worst_slack_scene $scene min] }] [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene min] }]]
}
