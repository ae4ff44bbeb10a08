# CLOCK GROUPS OF THE 111 MHZ GRADE
# Procedures that the grade's settings hand to the clock tree stage. Before the tree is built below the
# quadrant taps, each tap's sinks are parted into groups, each with a buffer of its own on the tap net
# and a tree of its own below it:
# - a read-capture group for each macro: its clock pins and the registers that take its DOUT pins,
#   so that the macro and its capture flops hang on one small tree and its leaf nets;
# - zone groups for the other sinks, a zone being a part of the core that no macro pair crosses: the
#   bands above, between and below the rows of macros, and the strips beside and between the macros
#   inside a row. No leaf net of a zone can then reach round a macro pair.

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

# The zone of a point: its band between the macro rows' edges and, inside a band that macros cross,
# the strip between the macros' sides
proc grade_zone { x y pairs } {
  set band_edges {}
  foreach pair $pairs { lappend band_edges [lindex $pair 1] [lindex $pair 3] }
  set band 0
  foreach edge [lsort -real -unique $band_edges] {
    if { $y >= $edge } { incr band }
  }
  set strip 0
  foreach pair $pairs {
    lassign $pair x0 y0 x1 y1
    if { $y > $y0 && $y < $y1 && $x >= $x1 } { incr strip }
  }
  return "$band.$strip"
}

# Registers that take a macro's DOUT pins, through buffers and inverters
proc grade_capture_flops { macro } {
  set flops {}
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } { continue }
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
  }
  return $flops
}

# Registers behind a clock gate, through the buffers on its output
proc grade_gated_registers { gate } {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } { continue }
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } { continue }
      set inst [$load getInst]
      if { [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Parts the sinks of each tap net into groups, adds a buffer for each group on the tap net and moves
# the group's sinks onto the buffer's net. Returns the new nets, for the tree builder's list.
proc grade_clock_groups { tap_nets } {
  set pairs [grade_macro_pairs]
  puts "macro pairs: [llength $pairs]"
  foreach pair $pairs { puts [format "  %.2f %.2f %.2f %.2f" {*}$pair] }
  set macro_of [dict create]
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    set flops [grade_capture_flops $inst]
    foreach flop $flops { dict set macro_of [$flop getName] [$inst getName] }
    puts "[$inst getName]: [llength $flops] capture flops"
  }
  # A macro's clock pins move to the tap of the clock gate of its capture flops, which the scan
  # chains through those flops tie to its quadrant. Macros are on no chain.
  foreach gate [$::block getInsts] {
    if { [[$gate getMaster] getName] ne $::clock_gate_master } { continue }
    set gate_tap [[$gate findITerm CLK] getNet]
    if { [lsearch -exact $tap_nets $gate_tap] < 0 } { continue }
    set votes [dict create]
    foreach register [grade_gated_registers $gate] {
      if { [dict exists $macro_of [$register getName]] } { dict incr votes [dict get $macro_of [$register getName]] }
    }
    dict for { macro_name flops } $votes {
      if { $flops * 2 < [llength [grade_capture_flops [$::block findInst $macro_name]]] } { continue }
      foreach iterm [[$::block findInst $macro_name] getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [lsearch -exact $tap_nets $net] < 0 || $net eq $gate_tap } { continue }
        $iterm disconnect
        $iterm connect $gate_tap
        puts "$macro_name/[[$iterm getMTerm] getName] moves from [$net getName] to [$gate_tap getName]"
      }
    }
  }
  set group_nets {}
  set count 0
  foreach tap $tap_nets {
    set groups [dict create]
    foreach iterm [$tap getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        set key "capture [$inst getName]"
      } elseif { [dict exists $macro_of [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
        set key "capture [dict get $macro_of [$inst getName]]"
      } elseif { [[$inst getMaster] getName] eq $::clock_gate_master } {
        # A gate goes with the macro whose capture flops it clocks most
        set votes [dict create]
        foreach register [grade_gated_registers $inst] {
          if { [dict exists $macro_of [$register getName]] } { dict incr votes [dict get $macro_of [$register getName]] }
        }
        if { [dict size $votes] } {
          set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
          set key "capture $best"
        } else {
          lassign [center $inst] x y
          set key "zone [grade_zone $x $y $pairs]"
        }
      } else {
        lassign [center $inst] x y
        set key "zone [grade_zone $x $y $pairs]"
      }
      dict lappend groups $key $iterm
    }
    dict for { key iterms } $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $iterms {
        lassign [center [$iterm getInst]] x y
        if { [[[$iterm getInst] getMaster] isBlock] } {
          set box [$iterm getBBox]
          set x [grade_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
          set y [grade_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set x [expr { $sum_x / [llength $iterms] }]
      set y [expr { $sum_y / [llength $iterms] }]
      foreach iterm $iterms { $iterm disconnect }
      set net [add_buffer clock_group_$count $::clock_group_cell $x $y $tap]
      foreach iterm $iterms { $iterm connect $net }
      lappend group_nets $net
      puts [format "clock_group_%d on %s: %s, %d sinks, at %.2f %.2f" $count [$tap getName] $key [llength $iterms] $x $y]
      incr count
    }
  }
  detailed_placement
  return $group_nets
}

# Leaf nets whose pins reach round a macro pair: the box of the pins meets the pair's inside, kept
# 1 um clear of its edges, where the macros' own pins lie
proc grade_straddling_leaves { pairs } {
  set found {}
  foreach net [$::block getNets] {
    if { [$net getSigType] ne "CLOCK" } { continue }
    set leaf 0
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && ([[$inst getMaster] isBlock] || [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]) } { set leaf 1 }
      set box [$iterm getBBox]
      set x0 [expr { min($x0, [grade_microns [$box xMin]]) }]
      set y0 [expr { min($y0, [grade_microns [$box yMin]]) }]
      set x1 [expr { max($x1, [grade_microns [$box xMax]]) }]
      set y1 [expr { max($y1, [grade_microns [$box yMax]]) }]
    }
    if { !$leaf } { continue }
    foreach pair $pairs {
      lassign $pair a0 b0 a1 b1
      if { $x0 < $a1 - 1.0 && $x1 > $a0 + 1.0 && $y0 < $b1 - 1.0 && $y1 > $b0 + 1.0 } {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

# BALANCE OF THE GROUPS
# The tree builder balances each group's tree on its own, so small groups arrive early. Delay cells
# in front of a macro's clock pins first bring them to the mean arrival of the macro's capture flops,
# which wait behind their clock gate; then delay cells in front of each group's buffer bring the
# group's mean arrival to the latest one among the groups of its tap. The taps are balanced after
# this by the clock stage itself.
proc grade_insert_delays { pins target tolerance name measure } {
  set cells 0
  while { [set deficit [expr { $target - [{*}$measure] }]] > $tolerance && $cells < 12 } {
    set cell [expr { $deficit > $::clock_delay_step ? $::clock_delay_cell : $::clock_trim_cell }]
    # Beside the cell that drives the pins now, which stands clear of the macros
    set net [[$::block findITerm [get_full_name [lindex $pins 0]]] getNet]
    lassign [center [[$net getFirstOutput] getInst]] x y
    set delay [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x [expr { $y + ($cells + 1) * 4.0 }]] \
      -buffer_name ${name}_delay -net_name ${name}_delayed]
    set_dont_touch [get_full_name $delay]
    incr cells
    estimate_parasitics -placement
  }
  return $cells
}

proc grade_mean { pins } {
  return [lindex [spread [lmap pin $pins { get_property $pin arrival_max_rise }]] 2]
}

proc clock_tree_balance {} {
  source flow/clock_sinks.tcl
  estimate_parasitics -placement
  set macro_of [dict create]
  set macros {}
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    lappend macros $inst
    foreach flop [grade_capture_flops $inst] { dict lappend macro_of [$inst getName] $flop }
  }
  # Macro clock pins to their capture flops
  foreach macro $macros {
    set name [$macro getName]
    set clock_pins {}
    foreach iterm [$macro getITerms] {
      if { [string match A*_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
        lappend clock_pins [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
    set flop_pins {}
    foreach flop [dict get $macro_of $name] { lappend flop_pins [get_pins [$flop getName]/CLK] }
    set target [grade_mean $flop_pins]
    set label clock_macro_[regsub -all {[^A-Za-z0-9]} [$macro getName] _]
    set cells [grade_insert_delays $clock_pins $target $::clock_tap_tolerance $label [list grade_mean $clock_pins]]
    puts [format "%s: %d delay cells, clock %.3f ns against its capture flops' %.3f" $name $cells [grade_mean $clock_pins] $target]
  }
  # Groups of each tap to the latest of them
  foreach tap {clock_tap_south_west clock_tap_north_west clock_tap_south_east clock_tap_north_east} {
    set groups {}
    foreach iterm [[$::block findNet $tap] getITerms] {
      set inst [$iterm getInst]
      if { [string match clock_group_*_buffer [$inst getName]] } { lappend groups [[$inst findITerm X] getNet] }
    }
    if { [llength $groups] == 0 } { continue }
    set target [tcl::mathfunc::max {*}[lmap net $groups { grade_mean [tree_sinks [list $net]] }]]
    foreach net $groups {
      set buffer [[$net getFirstOutput] getInst]
      set sinks [tree_sinks [list $net]]
      set cells [grade_insert_delays [list [get_pins [$buffer getName]/A]] $target $::clock_tap_tolerance [$net getName] \
        [list grade_mean $sinks]]
      puts [format "%s: %d delay cells, mean arrival %.3f ns against %.3f" [$net getName] $cells [grade_mean $sinks] $target]
    }
  }
}
