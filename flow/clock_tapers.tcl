# CLOCK WIRE TAPERS
# A clock net with a non-default rule should leave it only to reach a pin. Where the router ran a
# default-width stretch longer than one cell row, the net loses its wire and is routed again ahead of
# the others. Earlier rounds' nets go again with the new ones, because one can push another off its
# rule. After the first round each round routes with a seed of its own, so that a stretch that one
# seed keeps is tried another way. The routed repairs call it too, since their routes can push a clock
# net off its rule (run S14).

# Default-width stretches longer than limit um, as {net layer xlow ylow xhigh yhigh} in database units
proc taper_stretches { limit } {
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$::block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" } { continue }
    $decoder begin [$net getWire]
    set rule NULL
    set previous ""
    set layer ""
    while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
        set rule NULL
        set previous ""
        set layer [[$decoder getLayer] getName]
      } elseif { $op == $odb::dbWireDecoder_RULE } {
        set rule [$decoder getRule]
      } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
        set previous ""
        set layer [[$decoder getLayer] getName]
      } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        set point [lrange [$decoder getPoint] 0 1]
        if { $previous ne "" && $rule eq "NULL" } {
          lassign $previous x0 y0
          lassign $point x1 y1
          if { abs($x1 - $x0) + abs($y1 - $y0) > $limit * $::dbu } {
            lappend found [list [$net getName] $layer [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] \
                                [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
          }
        }
        set previous $point
      }
    }
  }
  return $found
}

proc repair_tapers { limit rounds route_options } {
  set rerouted {}
  set stretches [taper_stretches $limit]
  for { set round 1 } { [llength $stretches] > 0 && $round <= $rounds } { incr round } {
    set nets [lsort -unique [lmap stretch $stretches { lindex $stretch 0 }]]
    set rerouted [lsort -unique [concat $rerouted $nets]]
    puts "taper round $round: clock nets with default-width stretches over $limit um: $nets"
    global_route -start_incremental
    foreach name $rerouted { odb::dbWire_destroy [[$::block findNet $name] getWire] }
    global_route -end_incremental
    set seed_index [expr { [lsearch $route_options -or_seed] + 1 }]
    set round_options [lreplace $route_options $seed_index $seed_index \
      [expr { [lindex $route_options $seed_index] + $round - 1 }]]
    detailed_route {*}$round_options -first_nets $rerouted
    set stretches [taper_stretches $limit]
  }
  set left [lsort -unique [lmap stretch $stretches { lindex $stretch 0 }]]
  puts "clock nets with default-width stretches over $limit um: [llength $left] left [join $left]"
  return [llength $left]
}
