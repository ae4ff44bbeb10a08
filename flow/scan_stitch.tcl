source flow/settings.tcl
source flow/load.tcl

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect [odb::dbNet_create $::block [$inst getName]_$pin]
  }
  return [$iterm getNet]
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match sg13g2_sdfrbp* $master_name] || $master_name in $scan_flop_kept } { lappend flops $inst }
}
set core [$block getCoreArea]
set core_x [expr { ([$core xMin] + [$core xMax]) / 2.0 }]
set core_y [expr { ([$core yMin] + [$core yMax]) / 2.0 }]

# CHAINS BY LOCATION
# Chain i enters on link i/4's receive pad rxd[i%4]. The chains take their pads' order round the
# ring, counter-clockwise, and the flops are cut by their angle round the core's centre into 16
# equal wedges in the same order, so that each chain's wedge faces its own pad.
set pi 3.14159265358979
proc angle_of { x y } {
  set angle [expr { atan2($y - $::core_y, $x - $::core_x) }]
  return [expr { $angle < 0 ? $angle + 2 * $::pi : $angle }]
}
set pad_angles {}
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set pad [$block findInst u_pad_link[expr { $chain / 4 }]_rxd_[expr { $chain % 4 }]]
  lappend pad_angles [list $chain [angle_of {*}[center $pad]]]
}
set pad_angles [lsort -real -index 1 $pad_angles]
# The wedges start halfway between the last pad and the first
set start [expr { ([lindex $pad_angles 0 1] + [lindex $pad_angles end 1] - 2 * $pi) / 2 }]
set by_angle {}
foreach inst $flops {
  lassign [center $inst] x y
  set angle [expr { [angle_of $x $y] - $start }]
  while { $angle >= 2 * $pi } { set angle [expr { $angle - 2 * $pi }] }
  while { $angle < 0 } { set angle [expr { $angle + 2 * $pi }] }
  lappend by_angle [list $inst $angle $x $y]
}
set by_angle [lsort -real -index 1 $by_angle]
set total [llength $by_angle]
set wedge 0
foreach item $pad_angles {
  dict set chain_flops [lindex $item 0] \
    [lrange $by_angle [expr { $wedge * $total / $scan_chains }] [expr { ($wedge + 1) * $total / $scan_chains - 1 }]]
  incr wedge
}

# CLOCK BRANCHES
# The clock tree serves each quadrant of the core from a tap of its own, by the place of the register,
# clock gate or macro that takes clk_core, and the port and SPI registers from trees below their clock
# muxes. Where a chain passes from one branch to the next, a lockup latch behind the last flop of the
# first branch holds its bit through the high phase of that flop's clock, so that the next flop may be
# clocked up to half a period later without a hold race in shift.
set clock_pad_net [[$block findITerm u_pad_clk_core/p2c] getNet]
set port_clock_mux_name u_core.u_clkrst.u_port_clkmux.u_cell
set spi_clock_mux_name u_core.u_clkrst.u_spi_clkmux.u_cell
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return NULL
}
# Each sink of clk_core keeps its quadrant as a property, which the clock tree stage reads, so that
# the branches seen here still hold once detailed placement has moved cells near the quadrant lines.
foreach iterm [$clock_pad_net getITerms] {
  if { [$iterm isOutputSignal] } { continue }
  set sink [$iterm getInst]
  if { [$sink getName] in [list $port_clock_mux_name $spi_clock_mux_name] } { continue }
  lassign [center $sink] x y
  odb::dbStringProperty_create $sink clock_quadrant \
    [expr { $y < $core_y ? "south" : "north" }]_[expr { $x < $core_x ? "west" : "east" }]
}
proc clock_branch { inst } {
  set sink $inst
  set net [[$inst findITerm CLK] getNet]
  while { $net ne $::clock_pad_net } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } { error "no driver on the clock net [$net getName] of [$inst getName]" }
    if { [$driver getName] eq $::port_clock_mux_name } { return port }
    if { [$driver getName] eq $::spi_clock_mux_name } { return spi }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_slgcp_* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv)_} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock of [$inst getName] passes $master [$driver getName]"
    }
    set sink $driver
  }
  return [[odb::dbStringProperty_find $sink clock_quadrant] getValue]
}

# The latch is open while its clock, the one of the flop before it, is low. Its reset is tied off.
set lockups 0
proc add_lockup { flop data } {
  set name scan_lockup_$::lockups
  set latch [odb::dbInst_create $::block [$::db findMaster $::lockup_latch] $name]
  set tie [odb::dbInst_create $::block [$::db findMaster $::lockup_tie] ${name}_tie]
  foreach cell [list $latch $tie] {
    $cell setLocation {*}[$flop getLocation]
    $cell setPlacementStatus PLACED
  }
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  set quadrant [odb::dbStringProperty_find $flop clock_quadrant]
  if { $quadrant ne "NULL" } { odb::dbStringProperty_create $latch clock_quadrant [$quadrant getValue] }
  set high [odb::dbNet_create $::block ${name}_reset_n]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  set out [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm Q] connect $out
  incr ::lockups
  return $out
}

# ORDER AND STITCH
# Each chain starts at its pad and goes on to the nearest flop left on the same clock net (one clock
# gate's registers, say), then to the nearest on the same clock branch, and to the nearest on any
# other branch once its branch is used up. Neighbours in a chain then share their clock's arrival,
# which keeps shift hold repair small, the wire stays short, and each branch is passed once, with
# few lockup latches.
set branch_of [dict create]
set clock_net_of [dict create]
foreach inst $flops {
  dict set branch_of [$inst getName] [clock_branch $inst]
  dict set clock_net_of [$inst getName] [list [[[$inst findITerm CLK] getNet] getName] [dict get $branch_of [$inst getName]]]
}
set order_file [open $::env(OUT)/scan_chains.txt w]
set stage1_ends 0
set stage1_moves 0
set spi_heads 0
set spi_clock_mux [$block findInst u_core.u_clkrst.u_spi_clkmux.u_cell]
set spi_clock_name [[[$spi_clock_mux findITerm X] getNet] getName]
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set link [expr { $chain / 4 }]
  set bit [expr { $chain % 4 }]
  set pad [$block findInst u_pad_link${link}_rxd_$bit]
  set source_net [[$pad findITerm p2c] getNet]
  set mux [$block findInst u_core.u_scan_mux$chain.u_cell]
  set left [dict get $chain_flops $chain]
  lassign [center $pad] x y
  set ordered {}
  set branch ""
  set clock_net ""
  while { [llength $left] } {
    # nearest on the same clock net, on the same branch, and anywhere
    set best {-1 -1 -1}
    set best_distance {1e30 1e30 1e30}
    set index 0
    foreach item $left {
      set distance [expr { abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y) }]
      set name [[lindex $item 0] getName]
      set tier [expr { [dict get $clock_net_of $name] eq $clock_net ? 0 : ([dict get $branch_of $name] eq $branch ? 1 : 2) }]
      if { $distance < [lindex $best_distance $tier] } {
        lset best $tier $index
        lset best_distance $tier $distance
      }
      incr index
    }
    set choice [lindex [lmap candidate $best { expr { $candidate < 0 ? [continue] : $candidate } }] 0]
    set item [lindex $left $choice]
    set left [lreplace $left $choice $choice]
    lappend ordered [lindex $item 0]
    lassign [lrange $item 2 3] x y
    set branch [dict get $branch_of [[lindex $item 0] getName]]
    set clock_net [dict get $clock_net_of [[lindex $item 0] getName]]
  }
  # The head takes SCD from a link pad, timed on the port clock in functional mode, so it must not be
  # an SPI flop, whose clock is asynchronous to the port clock
  set head 0
  while { $head < [llength $ordered] - 1 && [[[[lindex $ordered $head] findITerm CLK] getNet] getName] eq $spi_clock_name } {
    incr head
  }
  if { $head > 0 } {
    set ordered [concat [list [lindex $ordered $head]] [lreplace $ordered $head $head]]
    incr spi_heads
  }

  # A synchronizer's first stage may feed no lockup latch, so where the next flop hangs on another
  # clock branch and its second stage is in the chain too, it moves right ahead of its second stage
  set moved_stages 1
  while { $moved_stages } {
    set moved_stages 0
    for { set index 0 } { $index < [llength $ordered] - 1 } { incr index } {
      set name [[lindex $ordered $index] getName]
      if { ![regexp {^(.*)\.stage1(\\?\[.*|\$.*)?$} $name -> prefix] } { continue }
      set next [[lindex $ordered [expr { $index + 1 }]] getName]
      if { [dict get $branch_of $next] eq [dict get $branch_of $name] } { continue }
      set partner -1
      for { set other 0 } { $other < [llength $ordered] } { incr other } {
        if { [string first $prefix.stage2 [[lindex $ordered $other] getName]] == 0 } { set partner $other }
      }
      if { $partner < 0 } { continue }
      set stage1 [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
      if { $partner > $index } { incr partner -1 }
      set ordered [linsert $ordered $partner $stage1]
      incr stage1_moves
      set moved_stages 1
      break
    }
  }

  # A synchronizer's first stage may not end a chain, so the last flop that is none moves to the end
  set last [expr { [llength $ordered] - 1 }]
  set index $last
  while { $index > 0 && [regexp {\.stage1(\\?\[|\$|$)} [[lindex $ordered $index] getName]] } { incr index -1 }
  if { $index < $last } {
    set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
    incr stage1_ends
  }
  set previous $source_net
  set previous_flop ""
  set previous_branch ""
  set chain_lockups 0
  foreach inst $ordered {
    set branch [dict get $branch_of [$inst getName]]
    if { $previous_flop ne "" && $branch ne $previous_branch } {
      set previous [add_lockup $previous_flop $previous]
      incr chain_lockups
    }
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net $inst Q]
    set previous_flop $inst
    set previous_branch $branch
  }
  set scan_out [$mux findITerm A1]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $tie_net ne "NULL" && [$tie_net getITermCount] == 1 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if { [string match sg13g2_tie* [[$tie getMaster] getName]] } { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $tie_net
  }
  puts $order_file "chain $chain in link${link}_rxd_i\[$bit\] out link${link}_txd_o\[$bit\] length [llength $ordered]"
  foreach inst $ordered { puts $order_file "  [$inst getName]" }
  puts [format "chain %2d: %4d flops, %d lockup latches, link%d bit %d" $chain [llength $ordered] $chain_lockups $link $bit]
}
close $order_file
puts "chains ending on a synchronizer's first stage moved: $stage1_ends"
puts "synchronizer first stages moved off a branch change: $stage1_moves"
puts "chains starting on an SPI flop moved: $spi_heads"
puts "lockup latches: $lockups"
global_connect

# CHECKPOINT
write_db $::env(OUT)/$top.odb
write_def $::env(OUT)/$top.def
