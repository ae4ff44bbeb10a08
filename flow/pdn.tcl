source flow/settings.tcl
source flow/load.tcl

set core [$block getCoreArea]
set core_low [expr { double([$core xMin]) / $dbu }]
set core_high [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set center [expr { ($core_low + $core_high) / 2 }]

# CURRENT AND WIDTHS
# The estimate of 30 to 80 mW gives up to 70 mA a rail, 88 mA at 1.25 times. The EM limit is 35% of
# the LEF's DC density: 0.35 mA/um on Metal1, 0.7 on Metal2 to Metal5, 5.25 on TopMetal1 and 5.6 on
# TopMetal2, and 0.14, 0.49 and 3.5 mA a cut on Via1 to Via4, TopVia1 and TopVia2.
# - Ring: the nearest pad feeds up to 25 mA, so 10 um on TopMetal1 carries it at half the limit.
# - Straps: a pair every 100 um takes a column of 1/18 of the core, 5 mA, 2.5 mA to each end.
#   6 um is wide for EM and keeps the mesh at 0.35 and 0.24 ohm a square, about 2 mV of drop.
# - Rails: a row draws 0.015 mA between straps of its net, 0.03 mA/um in 0.44 um of Metal1.
# - Macro stripes: a bank macro draws up to about 10 mA, spread over at least eight 4 um stripes
#   of Metal5 a net, 0.3 mA/um.

# SUPPLY NETS
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE

# CORE RING
# The ring lands on the core rails of every pad, which run through the whole pad ring from the
# supply pads. At the pads' core side VDD offers TopMetal2 and TopMetal1 and VSS only TopMetal1, so
# VSS lands through TopVia2 arrays onto its TopMetal1 rail.
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}

# RAILS
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

# STRAPS
# Straps alternate between VDD and VSS every half pitch from an anchor, except where a clearance
# asks for room.
proc add_straps { layer low high anchor clearances } {
  set step [expr { $::strap_pitch / 2 }]
  set index [expr { int(ceil(($low + $::strap_width - $anchor) / $step)) }]
  while { [set position [expr { $anchor + $index * $step }]] + $::strap_width < $high } {
    set clear 1
    foreach { center half_width } $clearances {
      if { abs($position - $center) < $half_width + $::strap_width / 2 } { set clear 0 }
    }
    if { $clear } {
      add_pdn_stripe -grid core -layer $layer -width $::strap_width -pitch $::strap_pitch \
        -nets [lindex $::supply_nets [expr { $index & 1 }]] -number_of_straps 1 -extend_to_core_ring \
        -offset [expr { $position - $low }]
    }
    incr index
  }
}

# The keep-out takes no grid. The TopMetal2 pattern is anchored so that a strap runs close along
# its south edge, and the TopMetal1 straps that it cuts end there. The TopMetal2 straps that it
# cuts end on the last TopMetal1 straps west of it.
set core_bottom [expr { double([$core yMin]) / $dbu }]
set keepout_south [expr { $core_top - $keepout_size }]

# TopMetal1 leaves gaps for the clock trunk up the column and for the risers to the quadrant taps,
# which lie halfway between the column and the core's sides. Its pattern puts a VDD and a VSS strap
# either side of the trunk, since the grid would otherwise fill the column between the macros with a
# strap of its own.
set trunk_clearances [list \
  [expr { ($core_low + $center - $column_width / 2) / 2 }] [expr { $trunk_gap / 2 }] \
  $center [expr { $trunk_gap / 2 }] \
  [expr { ($center + $column_width / 2 + $core_high) / 2 }] [expr { $trunk_gap / 2 }]]
add_straps TopMetal1 $core_low $core_high [expr { $center + $strap_pitch / 4 }] $trunk_clearances
add_straps TopMetal2 $core_bottom $core_top [expr { $keepout_south - $keepout_margin - $strap_width / 2 }] {}

# COMPANION STRAPS
# A layout's settings may name x ranges (strap_companions) where each TopMetal1 strap of the pattern
# gets a strap of the other net strap_companion_offset from it, VDD's companion to the east and VSS's
# to the west. A rail there then meets a strap of its net within 50 + offset um, not 100, so it
# carries less of its row's current.
if { [info exists strap_companions] } {
  set step [expr { $strap_pitch / 2 }]
  set anchor [expr { $center + $strap_pitch / 4 }]
  set companions 0
  foreach range $strap_companions {
    lassign $range low high
    set index [expr { int(ceil(($low - $anchor) / $step)) }]
    while { [set position [expr { $anchor + $index * $step }]] <= $high } {
      set side [expr { ($index & 1) ? -1 : 1 }]
      set companion [expr { $position + $side * $strap_companion_offset }]
      set clear [expr { $position - $strap_width >= $core_low && $position + $strap_width < $core_high
                        && $companion - $strap_width >= $core_low && $companion + $strap_width < $core_high }]
      foreach { trunk half_width } $trunk_clearances {
        foreach place [list $position $companion] {
          if { abs($place - $trunk) < $half_width + $strap_width / 2 } { set clear 0 }
        }
      }
      if { $clear } {
        add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
          -nets [lindex $supply_nets [expr { ($index + 1) & 1 }]] -number_of_straps 1 -extend_to_core_ring \
          -offset [expr { $companion - $core_low }]
        incr companions
      }
      incr index
    }
  }
  puts "companion straps: $companions on TopMetal1"
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Metal5 stripes cross each macro's Metal4 VDD!, VDDARRAY! and VSS! pins and meet the TopMetal1
# straps above.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch \
  -offset [expr { $macro_stripe_pitch / 4 }]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# LANDING BRIDGES
# A layout's settings may name pad landings on the east or west ring (landing_bridges, each a net,
# a side and a y within the landing) to be carried on TopMetal2 to the nearest TopMetal1 strap of the
# net. The grid tool ends the TopMetal2 straps that pass close to a landing on the last TopMetal1
# strap before the ring, so a pad with no such strap near it feeds the mesh through the Metal1 rails.
if { [info exists landing_bridges] } {
  set top_metal2 [[$db getTech] findLayer TopMetal2]
  set width [expr { round($strap_width * $dbu) }]
  set core_west [$core xMin]
  set core_east [$core xMax]

  # The grid's own via where a strap crosses a strap
  set strap_via ""
  foreach via [$block getVias] {
    set box [$via getBBox]
    if { [[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"
         && [$box getDX] == $width && [$box getDY] == $width } { set strap_via $via }
  }
  if { $strap_via eq "" } { error "landing bridges: the grid has no $strap_width um strap via" }

  foreach bridge $landing_bridges {
    lassign $bridge net_name side y
    if { $side ni {east west} } { error "landing bridges: side $side is neither east nor west" }
    set east [expr { $side eq "east" }]
    set net [$block findNet $net_name]
    if { $net eq "NULL" } { error "landing bridges: no net $net_name" }
    set y [expr { round($y * $dbu) }]
    set landing ""
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box yMin] > $y || [$box yMax] < $y } { continue }
        set layer [[$box getTechLayer] getName]
        if { $layer eq "TopMetal2" && ($east ? [$box xMin] >= $core_east : [$box xMax] <= $core_west) } {
          set landing $box
        } elseif { $layer eq "TopMetal1" && [$box getDX] == $width
                   && [$box xMin] > $core_west && [$box xMax] < $core_east } {
          lappend straps $box
        }
      }
    }
    if { $landing eq "" || $straps eq "" } {
      error "landing bridges: no $net_name landing on the $side ring and strap at y [expr { double($y) / $dbu }]"
    }

    # Nearest strap, and a bridge one ring width into the landing, over its TopVia2 array
    set strap [lindex $straps 0]
    foreach box $straps {
      if { $east ? [$box xMin] > [$strap xMin] : [$box xMin] < [$strap xMin] } { set strap $box }
    }
    set middle [expr { ([$landing yMin] + [$landing yMax]) / 2 }]
    set ring [expr { round($ring_width * $dbu) }]
    if { $east } {
      set span [list [$strap xMin] [expr { [$landing xMin] + $ring }]]
    } else {
      set span [list [expr { [$landing xMax] - $ring }] [$strap xMax]]
    }
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $top_metal2 [lindex $span 0] [expr { $middle - $width / 2 }] \
      [lindex $span 1] [expr { $middle + $width / 2 }] STRIPE
    odb::dbSBox_create $wire $strap_via [expr { ([$strap xMin] + [$strap xMax]) / 2 }] $middle STRIPE
    puts [format "landing bridge: %s TopMetal2 x %.2f to %.2f at y %.3f" $net_name \
      [expr { double([lindex $span 0]) / $dbu }] [expr { double([lindex $span 1]) / $dbu }] [expr { double($middle) / $dbu }]]
  }
}

# CHECKPOINT
write_db $::env(OUT)/$top.odb
write_def $::env(OUT)/$top.def
