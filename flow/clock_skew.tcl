source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load_corners.tcl
source flow/clock_sinks.tcl

set_dont_use $layout_dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_route_layers

proc microns { value } { return [expr { double($value) / $::dbu }] }
proc center { inst } {
  set box [$inst getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# PARASITICS
# The slow corner's share of the extraction, as the routed repairs read it
proc read_slow_parasitics { folder } {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $folder/nominal.spef
  set source [open $folder/nominal.spef]
  set text [read $source]
  close $source
  set spef [open $folder/slow.spef w]
  puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::corner_capacitance slow] PF"]
  close $spef
  read_core_spef $folder/slow.spef {slow scan_slow}
}

# ARRIVALS
set core_nets [lmap name {clock_tap_south_west clock_tap_north_west clock_tap_south_east clock_tap_north_east} { $block findNet $name }]
proc earliest_register {} {
  set arrivals {}
  foreach pin [tree_sinks $::core_nets] {
    if { [get_property $pin lib_pin_name] ni {A_CLK A_BIST_CLK} } { lappend arrivals [get_property $pin arrival_max_rise] }
  }
  return [tcl::mathfunc::min {*}$arrivals]
}
proc pin_slew { pin } {
  return [get_property $pin slew_max_rise]
}

# Leaf nets that drive only macro clock pins, with the macro pins on them
proc macro_leaves {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] ni {A_CLK A_BIST_CLK} } { continue }
      set net [$iterm getNet]
      if { $net eq "NULL" } { continue }
      set only_macros 1
      foreach load [$net getITerms] {
        if { [$load isOutputSignal] } { continue }
        if { [[[$load getInst] getMaster] getType] ne "BLOCK" } { set only_macros 0 }
      }
      if { $only_macros } { dict lappend leaves [$net getName] [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
  }
  return $leaves
}

# MACRO CLOCK PINS THAT LEAD THE TREE
# The bank macros hang on leaf buffers of their own, and one of them may arrive ahead of every register,
# which widens the spread of the tree by its lead. Its leaf buffer then steps down in size, one drive
# strength at a time, until the macro pins arrive no earlier than the earliest register, as long as the
# slew at them stays inside the macros' limit. Where the smallest buffer is not late enough, the leaf
# keeps its size and a trim buffer goes ahead of it, and the steps are taken again. Only the changed
# cells' pins are routed again.
proc macro_earliest { pins } {
  return [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
}
proc step_down { inst pins target } {
  set step [lsearch -exact $::clock_leaf_ladder [[$inst getMaster] getName]]
  while { $step > 0 && [macro_earliest $pins] < $target } {
    set master [[$inst getMaster] getName]
    replace_cell [$inst getName] [lindex $::clock_leaf_ladder [incr step -1]]
    if { [tcl::mathfunc::max {*}[lmap pin $pins { pin_slew $pin }]] > $::clock_leaf_slew } {
      replace_cell [$inst getName] $master
      return
    }
  }
}
read_slow_parasitics $::env(OUT)
set target [earliest_register]
set resized {}
set trims 0
dict for { net_name pins } [macro_leaves] {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } { continue }
  set inst [$driver getInst]
  if { [macro_earliest $pins] >= $target } { continue }
  set start [[$inst getMaster] getName]
  set input_net [[$inst findITerm A] getNet]
  unset_dont_touch [list [$inst getName] $net_name [$input_net getName]]
  step_down $inst $pins $target
  set trimmed 0
  if { [macro_earliest $pins] < $target } {
    replace_cell [$inst getName] $start
    lassign [center $inst] x y
    set trim [insert_buffer -buffer_cell $clock_trim_cell -load_pins [get_pins [$inst getName]/A] \
      -location [list $x [expr { $y + $row_height }]] -buffer_name [$inst getName]_trim -net_name ${net_name}_trimmed]
    set_dont_touch [get_full_name $trim]
    incr trims
    set trimmed 1
    step_down $inst $pins $target
  }
  set_dont_touch [list [$inst getName] $net_name [$input_net getName]]
  lappend resized [$inst getName]
  puts [format "%s: %s to %s%s, macro pins at %.3f ns against the earliest register at %.3f ns" [$inst getName] $start \
    [[$inst getMaster] getName] [expr { $trimmed ? " behind a trim buffer" : "" }] [macro_earliest $pins] $target]
}
puts "macro leaves changed: [llength $resized], trim buffers added: $trims"

if { [llength $resized] } {
  remove_fill_cells
  global_route -start_incremental
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental
  set route_options [list -output_drc $::env(OUT)/drc.rpt -or_seed $route_seed -verbose 1 -skip_antennas \
    -bottom_routing_layer Metal1 -top_routing_layer $clock_trunk_layer]
  detailed_route {*}$route_options
  source flow/clock_tapers.tcl
  repair_tapers $row_height $taper_rounds $route_options
  filler_placement $filler_cells
  global_connect
  read_slow_parasitics $::env(OUT)
}
lassign [spread [lmap pin [tree_sinks $core_nets] { get_property $pin arrival_max_rise }]] low high
puts [format "clk_core, slow corner: sinks from %.3f to %.3f ns, spread %.3f ns" $low $high [expr { $high - $low }]]
report_wns
report_tns

# CHECKPOINT
write_db $::env(OUT)/$top.odb
write_def $::env(OUT)/$top.def
