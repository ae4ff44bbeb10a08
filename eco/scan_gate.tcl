source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load_corners.tcl

set_dont_use $layout_dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_route_layers

set gate_name u_scan_en_gate
set gate_master sg13g2_and2_1
set gate_region port3
set scan_pad u_pad_scan_en/p2c
set test_pad u_pad_test_mode/p2c
set reports $::env(OUT)

# SIGN-OFF PARASITICS
# The release's own extraction times the scan-enable paths before the change, in every scene
proc read_signoff_parasitics { folder } {
  foreach { corner name } { slow slow_1p08V_125C fast fast_1p32V_m40C } {
    if { $corner ni $::flow_corners } { continue }
    foreach scene [list $corner scan_$corner] { read_spef -corner $scene $folder/$name.spef }
  }
}
proc report_scene_slack { title } {
  foreach scene $::scenes {
    set corner [sta::find_corner $scene]
    puts [format "%s, %s: setup WNS %.3f, hold WNS %.3f ns" $title $scene \
      [expr { 1e9 * [sta::worst_slack_scene $corner max] }] [expr { 1e9 * [sta::worst_slack_scene $corner min] }]]
  }
}
proc report_scan_enable { title pin file } {
  set worst {}
  foreach scene $::scenes {
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_pins $pin] -corner $scene -path_delay $delay -group_path_count 1]
      if { [llength $paths] == 0 } { continue }
      set slack [get_property [lindex $paths 0] slack]
      puts [format "%s, %s %s through %s: %.3f ns" $title $scene [expr { $delay eq "max" ? "setup" : "hold" }] $pin $slack]
      dict set worst $scene $delay $slack
    }
  }
  report_checks -through [get_pins $pin] -corner [lindex $::scenes end] -path_delay min -format full_clock_expanded > $file
  return $worst
}

proc route_changes {} {
  detailed_route -output_drc $::env(OUT)/drc.rpt -or_seed $::route_seed -verbose 1 -skip_antennas \
    -bottom_routing_layer Metal1 -top_routing_layer $::clock_trunk_layer
}

# The first session makes the change at the slow corner, and the second finds the gate in place and
# times hold at the fast one
set gate [$block findInst $gate_name]
if { $gate eq "NULL" } {
  read_signoff_parasitics $::env(SIGNOFF_PARASITICS)
  set pad_net [[$block findITerm $scan_pad] getNet]
  set test_net [[$block findITerm $test_pad] getNet]
  set roots {}
  foreach iterm [$pad_net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    lappend roots $iterm
  }
  # The tree's root is the first load that is not an antenna diode
  set root_pin ""
  set loads {}
  foreach iterm $roots {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend loads $pin
    if { $root_pin eq "" && [[[$iterm getInst] getMaster] getName] ne $antenna_diode } { set root_pin $pin }
  }
  puts "scan_en pad net [$pad_net getName] drives [join $loads {, }]"
  set before [report_scan_enable "release" $root_pin $reports/scan_enable_release.rpt]

  # SITE
  # The gate goes into the run of fill and decap cells nearest the pad's pin, inside the pad's region.
  set region [$block findRegion $gate_region]
  set master [$db findMaster $gate_master]
  set width [$master getWidth]
  set pin_box [[$block findITerm $scan_pad] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set removable [concat $filler_cells $decap_cells]
  set runs {}
  foreach boundary [$region getBoundaries] {
    set cells {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] ni $removable } { continue }
      set box [$inst getBBox]
      if { [$box xMin] < [$boundary xMin] || [$box xMax] > [$boundary xMax] || [$box yMin] < [$boundary yMin] || [$box yMax] > [$boundary yMax] } { continue }
      lappend cells [list [$box yMin] [$box xMin] [$box xMax] $inst]
    }
    set run {}
    foreach cell [lsort -index 1 -integer [lsort -index 0 -integer $cells]] {
      lassign $cell y x0 x1 inst
      if { [llength $run] && [lindex $run 0] == $y && [lindex $run 2] == $x0 } {
        lset run 2 $x1
        lset run 3 [concat [lindex $run 3] [list $inst]]
      } else {
        if { [llength $run] } { lappend runs $run }
        set run [list $y $x0 $x1 [list $inst]]
      }
    }
    if { [llength $run] } { lappend runs $run }
  }
  set best {}
  foreach run $runs {
    lassign $run y x0 x1 insts
    if { $x1 - $x0 < $width } { continue }
    set x [expr { max($x0, min($x1 - $width, $pin_x)) }]
    set distance [expr { abs($x - $pin_x) + abs($y + [$master getHeight] / 2 - $pin_y) }]
    if { $best eq "" || $distance < [lindex $best 0] } { set best [list $distance $y $x $insts] }
  }
  if { $best eq "" } { error "no run of fill and decap cells in region $gate_region takes $gate_master" }
  lassign $best distance gate_y gate_x run_insts
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row_x [[[lindex [$block getRows] 0] getBBox] xMin]
  set gate_x [expr { $gate_x - ($gate_x - $row_x) % $site_width }]

  # DISPLACED FILL AND DECAPS
  set displaced {}
  foreach inst $run_insts {
    set box [$inst getBBox]
    if { [$box xMax] <= $gate_x || [$box xMin] >= $gate_x + $width } { continue }
    lappend displaced "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  puts "displaced: [join $displaced {, }]"
  set displaced_file [open $reports/displaced.txt w]
  puts $displaced_file [join $displaced \n]
  close $displaced_file

  # GATE
  global_route -start_incremental
  # The gate takes the orientation of the row it stands in
  set orient ""
  foreach row [$block getRows] {
    if { [[$row getBBox] yMin] == $gate_y } {
      set orient [$row getOrient]
      break
    }
  }
  set gate [odb::dbInst_create $block $master $gate_name]
  $region addInst $gate
  $gate setOrient $orient
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED

  set qualified [odb::dbNet_create $block scan_en_qualified]
  foreach iterm $roots { $iterm disconnect; $iterm connect $qualified }
  [$gate findITerm A] connect $pad_net
  [$gate findITerm B] connect $test_net
  [$gate findITerm X] connect $qualified
  global_connect
  puts [format "gate %s at %.2f %.2f um in region %s, %.1f um from the pad pin" $gate_name \
    [expr { double($gate_x) / $dbu }] [expr { double($gate_y) / $dbu }] $gate_region [expr { double($distance) / $dbu }]]

  # LEGALIZATION OF THE GATE ALONE
  set held {}
  foreach inst [$block getInsts] {
    if { $inst eq $gate || [$inst getPlacementStatus] ne "PLACED" } { continue }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $held { $inst setPlacementStatus PLACED }
  lassign [$gate getLocation] legal_x legal_y
  if { $legal_x != $gate_x || $legal_y != $gate_y } {
    puts [format "gate moved by legalization to %.2f %.2f um" [expr { double($legal_x) / $dbu }] [expr { double($legal_y) / $dbu }]]
  }
  check_placement

  # INCREMENTAL ROUTE
  foreach net [list $pad_net $test_net $qualified] {
    if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  route_changes
}

# ANTENNA REPAIR
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
for { set round 1 } { $antenna_nets > 0 && $round <= 3 } { incr round } {
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental
  route_changes
  set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
  puts "antenna round $round: $antenna_nets nets left"
}

# HOLD REPAIR
# The changed nets now carry the flow's own extraction, read with the same rule as the release's
# repair on the routed design.
proc read_corner_parasitics { folder } {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $folder/nominal.spef
  set source [open $folder/nominal.spef]
  set text [read $source]
  close $source
  dict for { corner scale } $::corner_capacitance {
    if { $corner ni $::flow_corners } { continue }
    set spef [open $folder/$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
    read_core_spef $folder/$corner.spef [list $corner scan_$corner]
  }
}
read_corner_parasitics $reports
report_scene_slack "routed"
set after [report_scan_enable "routed" $gate_name/A $reports/scan_enable_routed.rpt]
set hold_misses 0
dict for { scene delays } $after {
  if { [dict exists $delays min] && [dict get $delays min] < $routed_hold_margin } { incr hold_misses }
}
# Should a repair be needed, the fill cells give way as in the release's own repair, and the frozen
# placement check of sign-off then counts them.
if { $hold_misses } {
  remove_fill_cells
  global_route -start_incremental
  repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only -max_utilization $repair_max_utilization
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental
  route_changes
  read_corner_parasitics $reports
  report_scan_enable "repaired" $gate_name/A $reports/scan_enable_repaired.rpt
}

# REFILL
filler_placement -prefix SCAN_GATE_FILL_ $filler_cells
global_connect
detailed_route -check_only -output_drc $reports/drc_check.rpt -verbose 0
set markers 0
set drc [open $reports/drc_check.rpt]
while { [gets $drc line] >= 0 } {
  if { [string match "*violation type*" $line] } { incr markers }
}
close $drc
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
puts "router markers: $markers, antenna nets: $antenna_nets"

# CHECKPOINT
write_db $reports/$top.odb
write_def $reports/$top.def
