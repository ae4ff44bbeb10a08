source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load.tcl

set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layers $clock_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_dont_use $layout_dont_use

proc microns { value } { return [expr { double($value) / $::dbu }] }
proc database_units { value } { return [expr { round($value * $::dbu) }] }
proc center { inst } {
  set box [$inst getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

set core [$block getCoreArea]
set core_low [microns [$core yMin]]
set core_high [microns [$core yMax]]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set center_x [expr { ($core_west + $core_east) / 2 }]
set center_y [expr { ($core_low + $core_high) / 2 }]

# STRAP GAPS
# The trunk and risers run on TopMetal1 between the grid's upright straps. Each is centred in the gap
# that holds the place asked for.
proc strap_gap { x } {
  set west -1e9
  set east 1e9
  foreach name $::supply_nets {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] ne $::clock_trunk_layer } { continue }
        if { [$wire getDY] < [$wire getDX] } { continue }
        set low [microns [$wire xMin]]
        set high [microns [$wire xMax]]
        if { $high <= $x } {
          set west [expr { max($west, $high) }]
        } elseif { $low >= $x } {
          set east [expr { min($east, $low) }]
        } else {
          error "a $name strap covers the clock's place at x = $x"
        }
      }
    }
  }
  set middle [expr { floor(($west + $east) / 2 / 0.48) * 0.48 }]
  puts [format "TopMetal1 gap %.2f to %.2f, clock at %.2f" $west $east $middle]
  return $middle
}
set trunk_x [strap_gap $center_x]
set riser_west [strap_gap [expr { ($core_west + $center_x - $column_width / 2) / 2 }]]
set riser_east [strap_gap [expr { ($center_x + $column_width / 2 + $core_east) / 2 }]]

# CORE CLOCK SINKS
# Every load of the pad's net (registers, clock gates, macros) is served by the tap of its quadrant,
# as the scan stitch stage recorded it, so that the lockup latches stand where the chains change tap.
# The port and SPI clock muxes, which pass clk_core to their own trees in test mode, are joined
# further up below, so that their trees' insertion does not add to a whole core tree's.
set pad_net [[$block findITerm u_pad_clk_core/p2c] getNet]
set test_clock_muxes {u_core.u_clkrst.u_port_clkmux.u_cell u_core.u_clkrst.u_spi_clkmux.u_cell}
set quadrant_sinks [dict create south_west {} north_west {} south_east {} north_east {}]
foreach iterm [$pad_net getITerms] {
  if { [$iterm isOutputSignal] } { continue }
  if { [[$iterm getInst] getName] in $test_clock_muxes } { continue }
  set recorded [odb::dbStringProperty_find [$iterm getInst] clock_quadrant]
  if { $recorded ne "NULL" } {
    set quadrant [$recorded getValue]
  } else {
    lassign [center [$iterm getInst]] x y
    set quadrant [expr { $y < $center_y ? "south" : "north" }]_[expr { $x < $center_x ? "west" : "east" }]
  }
  dict lappend quadrant_sinks $quadrant $iterm
}

# TAP PLACES
# A tap stands on its riser at the mean height of its sinks. Where that falls on a macro or its halo,
# it moves to the nearer edge of the halo.
proc clear_of_macros { x y } {
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    set box [$inst getBBox]
    set x_low [expr { [microns [$box xMin]] - $::macro_halo }]
    set x_high [expr { [microns [$box xMax]] + $::macro_halo }]
    set y_low [expr { [microns [$box yMin]] - $::macro_halo - 4.0 }]
    set y_high [expr { [microns [$box yMax]] + $::macro_halo + 4.0 }]
    if { $x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high } {
      set y [expr { $y - $y_low < $y_high - $y ? $y_low : $y_high }]
    }
  }
  return $y
}
set tap_places [dict create]
dict for { quadrant iterms } $quadrant_sinks {
  set sum 0.0
  foreach iterm $iterms { set sum [expr { $sum + [lindex [center [$iterm getInst]] 1] }] }
  set y [clear_of_macros [expr { [string match *west $quadrant] ? $riser_west : $riser_east }] [expr { $sum / [llength $iterms] }]]
  dict set tap_places $quadrant [list [expr { [string match *west $quadrant] ? $riser_west : $riser_east }] $y]
  puts [format "%s: %d sinks, tap at %.2f %.2f" $quadrant [llength $iterms] {*}[dict get $tap_places $quadrant]]
}

# TRUNK
# The pad drives one root buffer at the core's south edge. Its TopMetal1 trunk climbs the column to
# two spine drivers at the centre, whose branches run east and west along the spine on Metal5 and
# turn onto TopMetal1 risers to the four quadrant taps. Each buffer drives a net of the given name and
# is itself named after it with _buffer, since a netlist may not give a cell and a net one name.
proc add_buffer { name master x y input } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
  set width [microns [[$inst getMaster] getWidth]]
  $inst setLocation [database_units [expr { $x - $width / 2 }]] [database_units $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}
foreach quadrant [dict keys $quadrant_sinks] {
  foreach iterm [dict get $quadrant_sinks $quadrant] { $iterm disconnect }
}
set trunk [add_buffer clock_root $clock_trunk_cell $trunk_x $core_low $pad_net]
set branch_west [add_buffer clock_spine_west $clock_trunk_cell [expr { $trunk_x - 6.0 }] $center_y $trunk]
set branch_east [add_buffer clock_spine_east $clock_trunk_cell [expr { $trunk_x + 6.0 }] $center_y $trunk]
set tap_nets {}
dict for { quadrant place } $tap_places {
  set branch [expr { [string match *west $quadrant] ? $branch_west : $branch_east }]
  set tap [add_buffer clock_tap_$quadrant $clock_trunk_cell {*}$place $branch]
  foreach iterm [dict get $quadrant_sinks $quadrant] { $iterm connect $tap }
  lappend tap_nets $tap
}
set trunk_nets [list $trunk $branch_west $branch_east]

# PORT CLOCK
# The divider, its mux and the root of the port tree move beside the clk_port_o pad, so that the
# forwarded branch is a short wire from the mux to the pad. The boundary registers hang on the root.
set port_mux [$block findInst u_core.u_clkrst.u_port_clkmux.u_cell]
set port_net [[$port_mux findITerm X] getNet]
set divider [[[[$port_mux findITerm A0] getNet] getFirstOutput] getInst]
set pad_pin [[$block findInst u_pad_clk_port] findITerm c2p]
set pad_box [$pad_pin getBBox]
set pad_x [microns [expr { ([$pad_box xMin] + [$pad_box xMax]) / 2 }]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach { inst offset } [list $port_mux 0.0 $divider -12.0] {
  $inst setLocation [database_units [expr { $pad_x + $offset }]] [database_units $core_low]
  $inst setPlacementStatus PLACED
}
set port_loads {}
foreach iterm [$port_net getITerms] {
  if { ![$iterm isOutputSignal] && [$iterm getInst] ne [$pad_pin getInst] } { lappend port_loads $iterm }
}
foreach iterm $port_loads { $iterm disconnect }
set port_tree [add_buffer clock_port_root $clock_port_cell $pad_x [expr { $core_low + $row_height }] $port_net]
foreach iterm $port_loads { $iterm connect $port_tree }

# Cells put in by hand keep their size and place
detailed_placement
foreach net {clock_root clock_spine_west clock_spine_east clock_tap_south_west clock_tap_north_west \
    clock_tap_south_east clock_tap_north_east clock_port_root} {
  set name ${net}_buffer
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set_dont_touch $name
  lassign [center $inst] x y
  puts [format "%-22s %8.2f %8.2f" $name $x $y]
}
foreach net $trunk_nets { set_dont_touch [$net getName] }
set_dont_touch [$port_net getName]

# CLOCK GATE OUTPUTS
# A gate drives up to a few dozen registers, and the kit has it in one size only, so every gate output gets
# buffers of its own, one for each group of up to eight registers taken in order along the wider
# side of their spread. The gate itself moves to the middle of its registers, because placement put
# some gates by their enable logic, hundreds of microns away, where the gate's weak output then took
# most of a nanosecond. The tree builder balances the gated branches with their buffers.
set gate_buffers 0
foreach gate [$block getInsts] {
  if { [[$gate getMaster] getName] ne "sg13g2_slgcp_1" } { continue }
  set gate_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if { ![$iterm isOutputSignal] } { lappend loads [concat $iterm [center [$iterm getInst]]] }
  }
  if { [llength $loads] == 0 } { continue }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set loads [lsort -real -index $axis $loads]
  set width [microns [[$gate getMaster] getWidth]]
  $gate setLocation [database_units [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2 }]] \
    [database_units [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  set groups [expr { ([llength $loads] + $clock_cluster_size - 1) / $clock_cluster_size }]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $loads [expr { $group * [llength $loads] / $groups }] [expr { ($group + 1) * [llength $loads] / $groups - 1 }]]
    set x [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members] }]
    set y [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members] }]
    foreach member $members { [lindex $member 0] disconnect }
    set net [add_buffer clock_gate_$gate_buffers $clock_gate_cell $x $y $gate_net]
    foreach member $members { [lindex $member 0] connect $net }
    incr gate_buffers
  }
}
puts "clock gate buffers: $gate_buffers"
detailed_placement

# TREE BELOW THE TAPS
set spi_net [[$block findITerm u_core.u_clkrst.u_spi_clkmux.u_cell/X] getNet]
set tree_roots [concat $tap_nets $port_tree]
if { [$spi_net getITermCount] > 1 } { lappend tree_roots $spi_net }
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tree_roots { $net getName }] -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_tree_skew -apply_ndr none {*}$clock_tree_options
detailed_placement
# A speed grade may mend leaf nets of the built tree
if { [llength [info procs clock_tree_leaf_repair]] } { clock_tree_leaf_repair }

# CLOCK GATE BUFFER SIZES
# A buf_2 serves most groups of eight registers. Sign-off holds every clock pin to 150 ps at the
# typical corner, which these nets reach at about 240 ps at the slow one, so a gate buffer whose
# estimated slew at its registers passes clock_gate_slew becomes a buf_4. The tap balance below
# sees the new sizes.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set upsized 0
foreach inst [$block getInsts] {
  if { ![string match clock_gate_*_buffer [$inst getName]] } { continue }
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set worst [expr { max($worst, [get_property [get_pins [$iterm getName /]] slew_max]) }]
  }
  if { $worst > $clock_gate_slew } {
    $inst swapMaster [$db findMaster $clock_gate_strong_cell]
    incr upsized
  }
}
puts "clock gate buffers made $clock_gate_strong_cell for slew: $upsized"
detailed_placement

# SPI CLOCK IN TEST MODE
# The SPI tree below its mux is about a third as deep as the core tree, so in test mode its mux takes
# clk_core from the tap of its quadrant, which brings the SPI registers within the core's spread.
set spi_pin [[$block findInst u_core.u_clkrst.u_spi_clkmux.u_cell] findITerm A1]
lassign [center [$spi_pin getInst]] x y
set spi_tap clock_tap_[expr { $y < $center_y ? "south" : "north" }]_[expr { $x < $center_x ? "west" : "east" }]
$spi_pin disconnect
$spi_pin connect [$block findNet $spi_tap]
puts "SPI clock mux on $spi_tap"

# TAP BALANCE
# The four quadrant trees are built one by one, and their latencies differ with the size of their
# quadrant. Delay cells beside the earlier taps bring each quadrant's mean arrival to the latest one,
# a buffer trimming what is less than a delay cell.
source flow/clock_sinks.tcl
set taps {clock_tap_south_west clock_tap_north_west clock_tap_south_east clock_tap_north_east}
proc mean_arrival { tap } {
  lassign [spread [lmap pin [tree_sinks [list [$::block findNet $tap]]] { get_property $pin arrival_max_rise }]] low high mean
  return $mean
}
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[lmap tap $taps { mean_arrival $tap }]]
foreach tap $taps {
  set inst [$block findInst ${tap}_buffer]
  set branch [[$inst findITerm A] getNet]
  unset_dont_touch [list ${tap}_buffer [$branch getName]]
  lassign [center $inst] x y
  set cells 0
  while { [set deficit [expr { $target - [mean_arrival $tap] }]] > $clock_tap_tolerance && $cells < 8 } {
    set cell [expr { $deficit > $clock_delay_step ? $clock_delay_cell : $clock_trim_cell }]
    set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins ${tap}_buffer/A] \
      -location [list $x [expr { $y + ($cells + 1) * 4.0 }]] -buffer_name ${tap}_delay -net_name ${tap}_delayed]
    set_dont_touch [get_full_name $delay]
    incr cells
    estimate_parasitics -placement
  }
  set_dont_touch [list ${tap}_buffer [$branch getName]]
  puts [format "%s: %d delay cells, mean arrival %.3f ns against %.3f" $tap $cells [mean_arrival $tap] $target]
}

# A speed grade may balance the SPI registers' clock in test mode
if { [llength [info procs clock_spi_test_balance]] } { clock_spi_test_balance $target }

# PORT CLOCK IN TEST MODE
# Straight from the pad's net the port registers see clk_core about a delay cell ahead of the core
# registers' earliest arrival, so a delay cell beside the mux feeds its clk_core input.
lassign [center $port_mux] x y
set delay [insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins u_core.u_clkrst.u_port_clkmux.u_cell/A1] \
  -location [list $x [expr { $y + $row_height }]] -buffer_name clock_port_scan_delay -net_name clock_port_scan]
set_dont_touch [get_full_name $delay]
detailed_placement
check_placement

# ROUTING RULES
# Every clock net above the leaves is routed at twice the width and spacing. A net is above the leaves
# when one of its loads passes the clock on: a buffer, a delay cell, an inverter, a clock gate or a
# clock mux.
create_ndr -name $clock_ndr -width *2 -spacing *2
set wide_nets 0
proc passes_clock { inst } {
  return [regexp {^sg13g2_(buf|dlygate|inv|slgcp|mux2)} [[$inst getMaster] getName]]
}
set clock_nets {}
set pending [list $pad_net [[$block findITerm u_pad_spi_sck/p2c] getNet]]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { $net in $clock_nets } { continue }
  lappend clock_nets $net
  set above_leaves 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![passes_clock [$iterm getInst]] } { continue }
    set above_leaves 1
    set output [[$iterm getInst] getFirstOutput]
    if { $output ne "NULL" && [$output getNet] ne "NULL" } { lappend pending [$output getNet] }
  }
  if { $above_leaves } {
    assign_ndr -ndr $clock_ndr -net [$net getName]
    incr wide_nets
  }
}
puts "clock nets: [llength $clock_nets], $wide_nets above the leaves at double width"

# CHECKPOINT
write_db $::env(OUT)/$top.odb
write_def $::env(OUT)/$top.def

# REPORTS
estimate_parasitics -placement
report_cts -out_file $::env(OUT)/cts.rpt
report_clock_latency -digits 3
report_clock_skew -digits 3
