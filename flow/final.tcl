source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load_corners.tcl

set_dont_use $layout_dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(OUT)

# CHECKS
check_placement
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
detailed_route -check_only -output_drc $reports/drc.rpt -verbose 0
set markers 0
set drc [open $reports/drc.rpt]
while { [gets $drc line] >= 0 } {
  if { [string match "*violation type*" $line] } { incr markers }
}
close $drc
puts "router markers: $markers, antenna nets: $antenna_nets"

# FINAL DATABASE
write_db $reports/$top.odb
write_def $reports/$top.def
write_verilog -remove_cells [concat $filler_cells $decap_cells $antenna_diode] $reports/$top.v
write_verilog -include_pwr_gnd $reports/${top}_power.v
set die [$block getDieArea]
set die_file [open $reports/die.txt w]
puts $die_file [format "%.3f %.3f" [expr { double([$die dx]) / $dbu }] [expr { double([$die dy]) / $dbu }]]
close $die_file
set core [$block getCoreArea]
set keepout_file [open $reports/keepout.txt w]
puts $keepout_file [format "%.3f %.3f %.3f %.3f" [expr { double([$core xMax]) / $dbu - $keepout_size }] \
  [expr { double([$core yMax]) / $dbu - $keepout_size }] [expr { double([$core xMax]) / $dbu }] [expr { double([$core yMax]) / $dbu }]]
close $keepout_file

# PARASITICS BY CORNER
# The kit's extraction rules are nominal. Each corner reads the same extraction with the capacitance
# spread of the kit's max and min rule sets, in both modes.
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/$top.spef
file copy -force $reports/$top.spef $reports/${top}_typ.spef
set source [open $reports/$top.spef]
set text [read $source]
close $source
dict for { corner scale } $corner_capacitance {
  set spef [open $reports/${top}_$corner.spef w]
  puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $spef
  if { $corner ni $flow_corners } { continue }
  read_core_spef $reports/${top}_$corner.spef [list $corner scan_$corner]
}

# TIMING
foreach corner $scenes {
  set scene [sta::find_corner $corner]
  puts [format "final, %s corner: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $corner \
    [expr { 1e9 * [sta::worst_slack_scene $scene max] }] [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene max] }] \
    [expr { 1e9 * [sta::worst_slack_scene $scene min] }] [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene min] }]]
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

# CLOCK ARRIVALS
# Insertion delay counts from the clk_core_i pad to every register and macro clock pin, and skew is the
# spread of those arrivals at one corner: late arrivals at the slow corner, early ones at the fast.
# Sinks are found by walking each tree from its roots through buffers and clock gates. The port
# registers are held to their own mean.
source flow/clock_sinks.tcl
set pad_late [get_property [get_pins u_pad_clk_core/pad] arrival_max_rise]
set pad_early [get_property [get_pins u_pad_clk_core/pad] arrival_min_rise]
set core_sinks [tree_sinks [lmap name {clock_tap_south_west clock_tap_north_west clock_tap_south_east clock_tap_north_east} { $block findNet $name }]]
lassign [spread [lmap pin $core_sinks { expr { [get_property $pin arrival_max_rise] - $pad_late } }]] low high
puts [format "clk_core, slow corner: %d clock pins, insertion %.3f to %.3f ns from the pad, skew %.3f ns" \
  [llength $core_sinks] $low $high [expr { $high - $low }]]
if { "fast" in $flow_corners } {
  lassign [spread [lmap pin $core_sinks { expr { [get_property $pin arrival_min_rise] - $pad_early } }]] low high
  puts [format "clk_core, fast corner: insertion %.3f to %.3f ns from the pad, skew %.3f ns" $low $high [expr { $high - $low }]]
}
set port_sinks [tree_sinks [list [$block findNet clock_port_root]]]
foreach { corner property } {slow arrival_max_rise fast arrival_min_rise} {
  if { $corner ni $flow_corners } { continue }
  lassign [spread [lmap pin $port_sinks { get_property $pin $property }]] low high mean
  puts [format "clk_port, %s corner: %d registers, %.3f to %.3f ns, mean %.3f, furthest from the mean %.3f ns" \
    $corner [llength $port_sinks] $low $high $mean [expr { max($high - $mean, $mean - $low) }]]
}
foreach { corner property } {slow arrival_max_rise fast arrival_min_rise} {
  if { $corner ni $flow_corners } { continue }
  puts [format "clk_port_o, %s corner: %.3f ns at the mux, %.3f ns at the pad" $corner \
    [get_property [get_pins u_core.u_clkrst.u_port_clkmux.u_cell/X] $property] [get_property [get_pins u_pad_clk_port/pad] $property]]
}
