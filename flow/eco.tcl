source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load_corners.tcl

set_dont_use $layout_dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
guard_macro_hold
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_placement_padding -masters $clock_gate_master -left $clock_gate_padding -right $clock_gate_padding

# PARASITICS BY CORNER
# The kit's extraction rules are nominal. Each corner reads the same extraction with the capacitance
# spread of the kit's max and min rule sets, in both modes.
proc read_corner_parasitics { folder } {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $folder/nominal.spef
  set source [open $folder/nominal.spef]
  set text [read $source]
  close $source
  dict for { corner scale } $::corner_capacitance {
    set spef [open $folder/$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
    if { $corner ni $::flow_corners } { continue }
    read_core_spef $folder/$corner.spef [list $corner scan_$corner]
  }
}
proc report_slack { title } {
  set failing 0
  foreach corner $::scenes {
    set scene [sta::find_corner $corner]
    set setup [expr { 1e9 * [sta::worst_slack_scene $scene max] }]
    set hold [expr { 1e9 * [sta::worst_slack_scene $scene min] }]
    puts [format "%s, %s corner: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $title $corner \
      $setup [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene max] }] \
      $hold [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene min] }]]
    if { $setup < 0 || $hold < $::routed_hold_margin } { set failing 1 }
  }
  return $failing
}
# Pads and ports are left out: the board's 10 pF lies beyond the output pads' own Liberty limits, and
# the board drives the input pads. Antenna diodes do not count towards fanout.
proc limit_violations { file } {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set count 0
  set report [open $file]
  while { [gets $report line] >= 0 } {
    if { [string match "max fanout*" $line] } { set fanout 1 }
    if { [string match "max slew*" $line] || [string match "max capacitance*" $line] } { set fanout 0 }
    set pin [lindex $line 0]
    if { ![string match *VIOLATED* $line] || ![string match */* $pin] || [string match u_pad_* $pin] } { continue }
    if { $fanout } {
      set loads 0
      foreach iterm [[[$::block findITerm $pin] getNet] getITerms] {
        if { ![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode } { incr loads }
      }
      if { $loads <= [lindex $line 1] } { continue }
    }
    incr count
  }
  close $report
  return $count
}

read_corner_parasitics $::env(OUT)
set failing [report_slack "routed"]
set limits [limit_violations $::env(OUT)/electrical_routed.rpt]
puts "slew, capacitance and fanout violations: $limits"

# REPAIR ON THE ROUTED DESIGN
# What still fails at the loaded corner is mended on its parasitics, and the router then joins the
# changed cells. The fill cells give way and come back. Hold repair mends the ends that miss its
# margin and pads no others, since the extraction is final here. That margin is wider than before
# routing, because sign-off read up to 0.03 ns less hold than this extraction in scan mode (run S7).
proc route_changes {} {
  detailed_route -output_drc $::env(OUT)/drc.rpt -or_seed $::route_seed -verbose 1 -skip_antennas \
    -bottom_routing_layer Metal1 -top_routing_layer $::clock_trunk_layer
}
for { set round 1 } { ($failing || $limits) && $round <= 2 } { incr round } {
  remove_fill_cells
  global_route -start_incremental
  if { "slow" in $flow_corners } {
    repair_design -slew_margin $slew_margin -max_utilization $repair_max_utilization
    repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
  }
  repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only -max_utilization $repair_max_utilization
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental
  route_changes
  set antenna_nets [check_antennas]
  if { $antenna_nets > 0 } {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement -max_displacement $max_displacement
    route_changes
  }
  filler_placement $filler_cells
  global_connect
  read_corner_parasitics $::env(OUT)
  set failing [report_slack "round $round"]
  set limits [limit_violations $::env(OUT)/electrical.rpt]
  puts "slew, capacitance and fanout violations: $limits"
}

# CLOCK WIRE TAPERS
# Ahead of the diodes, which the reroutes could make necessary again
source flow/clock_tapers.tcl
set row_length [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu }]
if { [llength [taper_stretches $row_length]] } {
  repair_tapers $row_length $taper_rounds [list -output_drc $::env(OUT)/drc.rpt -or_seed $route_seed -verbose 1 \
    -skip_antennas -bottom_routing_layer Metal1 -top_routing_layer $clock_trunk_layer]
  read_corner_parasitics $::env(OUT)
  report_slack "clock tapers"
}

# ANTENNA DIODES AT THE GATES
# repair_antennas gives up on a few nets that the repairs above lengthened, where a small buffer drives
# a hold buffer hundreds of microns away on Metal3. Each gate pin that check_antennas still reports
# gets a diode placed beside its cell, joined by the router.
proc antenna_gates { report_file } {
  set gates {}
  set report [open $report_file]
  while { [gets $report line] >= 0 } {
    if { [regexp {^Net:\s+(\S+)} $line -> net] } { continue }
    if { [regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst pin] } { continue }
    if { [string match *VIOLATED* $line] } { dict set gates $inst/$pin $net }
  }
  close $report
  return $gates
}
set diodes 0
for { set round 1 } { [check_antennas -report_file $::env(OUT)/antenna.rpt] > 0 && $round <= 2 } { incr round } {
  remove_fill_cells
  global_route -start_incremental
  set index 0
  dict for { gate net } [antenna_gates $::env(OUT)/antenna.rpt] {
    set inst [$block findInst [file dirname $gate]]
    set diode [odb::dbInst_create $block [$db findMaster $antenna_diode] antenna_gate_${round}_$index]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$block findNet $net]
    puts "diode antenna_gate_${round}_$index at $gate on $net"
    incr index
    incr diodes
  }
  detailed_placement -max_displacement $max_displacement
  global_connect
  global_route -end_incremental
  route_changes
  filler_placement $filler_cells
  global_connect
}

# ANTENNA DIODES AT MACRO PINS
# Each listed macro input without a diode on its net gets one just below the pin, on the macro's pin edge
set macro_pins {}
foreach name $antenna_macro_pins {
  set macro [$block findInst [file dirname $name]]
  if { $macro eq "NULL" } { error "antenna_macro_pins: no instance [file dirname $name]" }
  set iterm [$macro findITerm [file tail $name]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { error "antenna_macro_pins: no net on $name" }
  set guarded 0
  foreach other [[$iterm getNet] getITerms] {
    if { [[[$other getInst] getMaster] getName] eq $antenna_diode } { set guarded 1 }
  }
  if { !$guarded } { lappend macro_pins $iterm }
}
if { [llength $macro_pins] } {
  remove_fill_cells
  global_route -start_incremental
  set index 0
  foreach iterm $macro_pins {
    set pin_box [$iterm getBBox]
    set diode [odb::dbInst_create $block [$db findMaster $antenna_diode] antenna_macro_$index]
    $diode setLocation [$pin_box xMin] [expr { [[[$iterm getInst] getBBox] yMin] - 2 * [[$diode getMaster] getHeight] }]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    puts "diode antenna_macro_$index at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
    incr index
    incr diodes
  }
  detailed_placement -max_displacement $max_displacement
  global_connect
  global_route -end_incremental
  route_changes
  filler_placement $filler_cells
  global_connect
}

set antenna_nets [check_antennas -report_file $::env(OUT)/antenna.rpt]
puts "antenna nets: $antenna_nets after $diodes diodes at gates and macro pins"
if { $diodes > 0 } {
  read_corner_parasitics $::env(OUT)
  report_slack "antenna diodes"
}

# CHECKPOINT
write_db $::env(OUT)/$top.odb
write_def $::env(OUT)/$top.def
