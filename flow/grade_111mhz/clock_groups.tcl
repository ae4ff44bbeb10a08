# LEAF NETS OF THE 111 MHZ GRADE
# Procedures that the grade's settings hand to the clock tree stage. Once the tree is built below the
# quadrant taps, every leaf net whose pins reach round a macro pair (the box of its pins meets the
# pair's inside) is parted by the side of the pair that each sink lies on. The leaf buffer keeps the
# side with the most sinks and moves to their middle; each other side gets a buffer of the same size
# at its sinks' middle, driven by the net that drives the leaf buffer where that has room under the
# fanout limit. Up to three rounds, for a part that reaches round another pair. No leaf net then reaches round a macro pair, as the one
# did in release 1.1 that ran 1,199 um round bank 3's pair.

proc grade_microns { value } { return [expr { double($value) / $::dbu }] }

# Boxes of the macros, in microns, with macros closer than the gap of a bank pair joined into one
proc grade_macro_pairs {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    set box [$inst getBBox]
    lappend boxes [list [grade_microns [$box xMin]] [grade_microns [$box yMin]] [grade_microns [$box xMax]] [grade_microns [$box yMax]]]
  }
  set joined 1
  while { $joined } {
    set joined 0
    set merged {}
    foreach box $boxes {
      set placed 0
      for { set index 0 } { $index < [llength $merged] } { incr index } {
        lassign [lindex $merged $index] x0 y0 x1 y1
        lassign $box a0 b0 a1 b1
        set reach [expr { 2.0 * $::bank_pair_gap }]
        if { $a0 <= $x1 + $reach && $a1 >= $x0 - $reach && $b0 <= $y1 + $reach && $b1 >= $y0 - $reach } {
          lset merged $index [list [expr { min($x0, $a0) }] [expr { min($y0, $b0) }] [expr { max($x1, $a1) }] [expr { max($y1, $b1) }]]
          set placed 1
          set joined 1
          break
        }
      }
      if { !$placed } { lappend merged $box }
    }
    set boxes $merged
  }
  return $boxes
}

# Registers that take a macro's DOUT pins, through buffers and inverters
proc grade_capture_flops { macro } {
  set flops {}
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } { continue }
    foreach flop [grade_capture_flops_of_pin $iterm] {
      if { [lsearch -exact $flops $flop] < 0 } { lappend flops $flop }
    }
  }
  return $flops
}

# Registers that take one DOUT pin, through buffers and inverters
proc grade_capture_flops_of_pin { iterm } {
  set flops {}
  set pending [list [$iterm getNet]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } { continue }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
        set output [$inst getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } { lappend pending [$output getNet] }
      } elseif { [string match sg13g2_sdfrbp* $master] && [[$load getMTerm] getName] eq "D" } {
        if { [lsearch -exact $flops $inst] < 0 } { lappend flops $inst }
      }
    }
  }
  return $flops
}

# Clock buffers and inverters pass the clock on; everything else on a clock net is a sink
proc grade_passes_clock { inst } {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc grade_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

# Leaf nets of the tree below the taps and the clock gates: driven by a buffer of the tree builder or
# of a gate, with no load that passes the clock on
proc grade_leaf_nets {} {
  set leaves {}
  foreach net [$::block getNets] {
    if { ![regexp {^(clknet_|clock_gate_[0-9]+$|clock_leaf_part_)} [$net getName]] } { continue }
    set leaf 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [grade_passes_clock [$iterm getInst]] } { set leaf 0 }
    }
    if { $leaf } { lappend leaves $net }
  }
  return $leaves
}

proc grade_load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { incr count }
  }
  return $count
}

proc grade_sink_place { iterm } {
  set box [$iterm getBBox]
  return [list [grade_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [grade_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc grade_middle { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [grade_sink_place $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

proc grade_place_at { inst x y } {
  set width [grade_microns [[$inst getMaster] getWidth]]
  $inst setLocation [expr { round(($x - $width / 2) * $::dbu) }] [expr { round($y * $::dbu) }]
  $inst setPlacementStatus PLACED
}

# The side of a macro pair that a point lies on
proc grade_side { x y pair } {
  lassign $pair x0 y0 x1 y1
  if { $y >= $y1 } { return north }
  if { $y <= $y0 } { return south }
  if { $x <= $x0 } { return west }
  return east
}

proc clock_tree_leaf_repair {} {
  set pairs [grade_macro_pairs]
  puts "macro pairs: [llength $pairs]"
  set parted 0
  set added 0
  for { set round 1 } { $round <= 3 } { incr round } {
    set straddling [grade_straddling_leaves $pairs]
    if { [llength $straddling] == 0 } { break }
    foreach name $straddling {
      set leaf [$::block findNet $name]
      set pair [grade_straddled_pair $leaf $pairs]
      set sides [dict create]
      foreach iterm [$leaf getITerms] {
        if { [$iterm isOutputSignal] } { continue }
        dict lappend sides [grade_side {*}[grade_sink_place $iterm] $pair] $iterm
      }
      set order [lsort -integer -decreasing -index 1 [lmap side [dict keys $sides] { list $side [llength [dict get $sides $side]] }]]
      set driver [[grade_driver $leaf] getInst]
      set master [$driver getMaster]
      set parent [[$driver findITerm A] getNet]
      set kept [dict get $sides [lindex $order 0 0]]
      grade_place_at $driver {*}[grade_middle $kept]
      set report "[$leaf getName]: keeps [llength $kept] sinks [lindex $order 0 0] of the pair at [format %.0f,%.0f {*}[lrange $pair 0 1]]"
      incr parted
      foreach entry [lrange $order 1 end] {
        set side [lindex $entry 0]
        set iterms [dict get $sides $side]
        # The part hangs on the leaf buffer's own driver, which must have room under the fanout limit
        if { [grade_load_count $parent] >= $::clock_cluster_size } {
          append report ", [llength $iterms] $side stay: [$parent getName] is full"
          continue
        }
        set buffer [odb::dbInst_create $::block $master clock_leaf_part_${added}_buffer]
        grade_place_at $buffer {*}[grade_middle $iterms]
        set net [odb::dbNet_create $::block clock_leaf_part_$added]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $net
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
        append report ", [llength $iterms] $side to [$net getName] from [$parent getName]"
        incr added
      }
      puts $report
    }
    detailed_placement
  }
  set left [grade_straddling_leaves $pairs]
  puts "leaf nets parted: $parted, buffers added: $added, leaf nets round a macro pair after: [llength $left] [join $left]"
}

# The first pair whose inside the box of a net's pins meets, kept 1 um clear of its edges
proc grade_straddled_pair { net pairs } {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr { min($x0, [grade_microns [$box xMin]]) }]
    set y0 [expr { min($y0, [grade_microns [$box yMin]]) }]
    set x1 [expr { max($x1, [grade_microns [$box xMax]]) }]
    set y1 [expr { max($y1, [grade_microns [$box yMax]]) }]
  }
  foreach pair $pairs {
    lassign $pair a0 b0 a1 b1
    if { $x0 < $a1 - 1.0 && $x1 > $a0 + 1.0 && $y0 < $b1 - 1.0 && $y1 > $b0 + 1.0 } { return $pair }
  }
  return ""
}

# Leaf nets whose pins reach round a macro pair
proc grade_straddling_leaves { pairs } {
  set found {}
  foreach net [grade_leaf_nets] {
    if { [grade_straddled_pair $net $pairs] ne "" } { lappend found [$net getName] }
  }
  return $found
}

# READ CAPTURE FLOPS
# A register that takes a macro's DOUT pin and stands further than capture_distance from it moves
# beside the pin, just outside the macro's halo on the pin's side, before legalization.
proc place_before_legalizing {} {
  set moved 0
  set row_height [grade_microns [[[lindex [$::block getRows] 0] getSite] getHeight]]
  foreach macro [$::block getInsts] {
    if { ![[$macro getMaster] isBlock] } { continue }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } { continue }
      lassign [grade_sink_place $iterm] pin_x pin_y
      set south [expr { $pin_y - [grade_microns [$box yMin]] < [grade_microns [$box yMax]] - $pin_y }]
      set y [expr { $south ? [grade_microns [$box yMin]] - $::macro_halo - $row_height : [grade_microns [$box yMax]] + $::macro_halo }]
      foreach flop [grade_capture_flops_of_pin $iterm] {
        lassign [grade_sink_place [$flop findITerm D]] x0 y0
        if { abs($x0 - $pin_x) + abs($y0 - $pin_y) <= $::capture_distance } { continue }
        grade_place_at $flop $pin_x $y
        incr moved
      }
    }
  }
  puts "read capture flops moved beside their DOUT pins: $moved"
}

# SPI CLOCK IN TEST MODE
# In test mode the SPI clock mux passes clk_core from a quadrant tap, and the SPI tree below it came
# out about 0.5 ns shallower than the core tree, which put its registers and lockup latches that far
# ahead of the core's in scan mode. The functional timing gives the tree's depth below the mux
# (spi_sck) and the mux's own delay, and delay cells before the mux's clk_core input bring the SPI
# registers to the core's mean arrival.
proc clock_spi_test_balance { target } {
  set mux u_core.u_clkrst.u_spi_clkmux.u_cell
  set spi_net [[$::block findITerm $mux/X] getNet]
  set sinks [tree_sinks [list $spi_net]]
  set depth [expr { [lindex [spread [lmap pin $sinks { get_property $pin arrival_max_rise }]] 2] - [get_property [get_pins $mux/X] arrival_max_rise] }]
  set mux_delay [expr { [get_property [get_pins $mux/X] arrival_max_rise] - [get_property [get_pins $mux/A0] arrival_max_rise] }]
  proc test_arrival { mux depth mux_delay } {
    return [expr { [get_property [get_pins $mux/A1] arrival_max_rise] + $mux_delay + $depth }]
  }
  lassign [center [$::block findInst $mux]] x y
  set cells 0
  while { $target - [test_arrival $mux $depth $mux_delay] > $::clock_delay_step / 2 && $cells < 6 } {
    set delay [insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins $mux/A1] \
      -location [list $x [expr { $y + ($cells + 1) * 3.78 }]] -buffer_name clock_spi_scan_delay -net_name clock_spi_scan]
    set_dont_touch [get_full_name $delay]
    incr cells
    estimate_parasitics -placement
  }
  puts [format "SPI clock in test mode: %d delay cells, registers at %.3f ns against %.3f (tree %.3f, mux %.3f)" \
    $cells [test_arrival $mux $depth $mux_delay] $target $depth $mux_delay]
}
