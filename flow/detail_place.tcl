source flow/settings.tcl
source flow/load.tcl

set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layers $clock_wire_layers
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use

# REPAIR
# The scan enable reaches every flop and clock gate, and gets its buffer tree here.
estimate_parasitics -placement
repair_design
repair_tie_fanout

# DETAILED PLACEMENT
# A speed grade may move registers before they are legalized
if { [llength [info procs place_before_legalizing]] } { place_before_legalizing }
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# CHECKPOINT
write_db $::env(OUT)/$top.odb
write_def $::env(OUT)/$top.def
write_verilog $::env(OUT)/$top.v

# REPORTS
estimate_parasitics -placement
set reports $::env(OUT)
report_design_area
set core [$block getCoreArea]
set counted 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] || [$master isBlock] } {
    set counted [expr { $counted + double([$master getWidth]) * [$master getHeight] }]
  }
}
set free [expr { double([$core dx]) * [$core dy] - pow($keepout_size * $dbu, 2) }]
puts [format "utilization %.1f%% of the core less the keep-out" [expr { 100 * $counted / $free }]]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# Scan inputs are timed from the link pads in every mode, so their paths are counted apart
set failing 0
set at_scan_inputs 0
set functional ""
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set scan_input [string match */SCD $endpoint]
  if { $slack < 0 } {
    incr failing
    if { $scan_input } { incr at_scan_inputs }
  }
  if { !$scan_input && $functional eq "" } { set functional [format "%.3f at %s" $slack $endpoint] }
}
puts "setup: $failing failing endpoints, $at_scan_inputs of them scan inputs; worst other slack $functional"

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_routability -report_file $reports/congestion.rpt
