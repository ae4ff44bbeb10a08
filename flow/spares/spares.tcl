source flow/settings.tcl
source flow/load.tcl

proc microns { value } { return [expr { double($value) / $::dbu }] }
proc database_units { value } { return [expr { round($value * $::dbu) }] }
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

set core [$block getCoreArea]
set rows [lsort -command { apply { { a b } { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } [$block getRows]]
set row_height [[lindex $rows 0] getBBox]
set row_height [expr { [$row_height yMax] - [$row_height yMin] }]
set site_width [[lindex $rows 0] getSpacing]
set row_x [[[lindex $rows 0] getBBox] xMin]
set scan_enable [[[$block findInst u_scan_en_gate] findITerm X] getNet]
set clock_net [[$block findITerm u_pad_clk_core/p2c] getNet]

# PLACES TAKEN
# Macros with their halos, placement blockages (the keep-out), the port regions and cells that are
# already fixed, in database units
set solid {}
set taken {}
set halo [database_units $macro_halo]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend solid [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  } elseif { [[$inst getMaster] isCore] && [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend solid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set taken [concat $solid $taken]

# CLUSTER CONTENTS
# Flops first, then the gates, diodes and tie cells, dealt out to the lines widest first
set members {}
for { set index 0 } { $index < $spare_flops } { incr index } { lappend members [list flop_$index $spare_flop] }
foreach { kind master count } $spare_gates {
  for { set index 0 } { $index < $count } { incr index } { lappend members [list ${kind}_$index $master] }
}
for { set index 0 } { $index < $spare_diodes } { incr index } { lappend members [list diode_$index $spare_diode] }
set low_loads $spare_flops
foreach { kind master count } $spare_gates {
  foreach mterm [[$db findMaster $master] getMTerms] {
    if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" } { incr low_loads $count }
  }
}
set low_ties [expr { ($low_loads + $spare_tie_loads - 1) / $spare_tie_loads }]
for { set index 0 } { $index < $low_ties } { incr index } { lappend members [list tie_low_$index $spare_tie_low] }
lappend members [list tie_high $spare_tie_high]

set widths {}
set total 0
foreach member $members {
  set width [[$db findMaster [lindex $member 1]] getWidth]
  lappend widths [list {*}$member $width]
  incr total $width
}
set line_limit [expr { ($total / $spare_lines / $site_width + 2) * $site_width }]
set lines [lrepeat $spare_lines {}]
set line_widths [lrepeat $spare_lines 0]
foreach member [lsort -integer -decreasing -index 2 $widths] {
  set line 0
  while { [lindex $line_widths $line] + [lindex $member 2] > $line_limit } { incr line }
  lset lines $line [concat [lindex $lines $line] [list $member]]
  lset line_widths $line [expr { [lindex $line_widths $line] + [lindex $member 2] }]
}
set cluster_width [tcl::mathfunc::max {*}$line_widths]
set cluster_height [expr { $spare_lines * $row_height }]
puts [format "cluster: %d cells, %d tie-low cells for %d loads, %.2f by %.2f um" [llength $members] $low_ties \
  $low_loads [microns $cluster_width] [microns $cluster_height]]

# CLUSTER PLACES
# The footprint's lower left corner lies on a row and a site. A grid point whose footprint meets a
# place taken moves to the nearest free footprint within spare_reach, in steps of a row and 4 um.
proc footprint_free { x y } {
  set box [list $x $y [expr { $x + $::cluster_width }] [expr { $y + $::cluster_height }]]
  if { $x < [$::core xMin] || $y < [$::core yMin] || [lindex $box 2] > [$::core xMax] || [lindex $box 3] > [$::core yMax] } { return 0 }
  foreach other $::taken {
    if { [overlaps $box $other] } { return 0 }
  }
  return 1
}
proc snap_to_rows { x y } {
  set x [expr { $::row_x + (($x - $::row_x) / $::site_width) * $::site_width }]
  set y [expr { [$::core yMin] + (($y - [$::core yMin]) / $::row_height) * $::row_height }]
  return [list $x $y]
}
set pitch [database_units $spare_pitch]
set reach [database_units $spare_reach]
set step_x [database_units 4.0]
set places {}
set moved 0
for { set column 0 } { [$core xMin] + ($column + 0.5) * $pitch < [$core xMax] } { incr column } {
  for { set row 0 } { [$core yMin] + ($row + 0.5) * $pitch < [$core yMax] } { incr row } {
    set grid_x [expr { round([$core xMin] + ($column + 0.5) * $pitch) }]
    set grid_y [expr { round([$core yMin] + ($row + 0.5) * $pitch) }]
    set best ""
    set best_distance 1e30
    for { set dy [expr { -($reach / $row_height) * $row_height }] } { $dy <= $reach } { incr dy $row_height } {
      for { set dx [expr { -($reach / $step_x) * $step_x }] } { $dx <= $reach } { incr dx $step_x } {
        set distance [expr { abs($dx) + abs($dy) }]
        if { $distance > $reach || $distance >= $best_distance } { continue }
        lassign [snap_to_rows [expr { $grid_x + $dx - $cluster_width / 2 }] [expr { $grid_y + $dy - $cluster_height / 2 }]] x y
        if { [footprint_free $x $y] } {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if { $best eq "" } { continue }
    if { $best_distance > 0 } { incr moved }
    lappend places [list $column $row {*}$best]
  }
}
puts "clusters: [llength $places] on a [microns $pitch] um grid, $moved of them moved off their point"

# CLUSTERS
proc row_orient { y } {
  foreach row $::rows {
    if { [[$row getBBox] yMin] == $y } { return [$row getOrient] }
  }
  error "no row at [microns $y] um"
}
proc add_cell { name master x y } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}
proc inputs { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" } { lappend pins $iterm }
  }
  return $pins
}
set report [open $::env(OUT)/spare_clusters.txt w]
set spare_count 0
foreach place $places {
  lassign $place column row x y
  set cluster spare_${column}_$row
  set cells [dict create]
  for { set line 0 } { $line < $spare_lines } { incr line } {
    set cell_x $x
    foreach member [lindex $lines $line] {
      lassign $member name master width
      dict set cells $name [add_cell ${cluster}_$name $master $cell_x [expr { $y + $line * $row_height }]]
      incr cell_x $width
    }
  }
  incr spare_count [dict size $cells]

  # Ties: the flops' D pins and every gate input low, the flops' resets high
  set low_pins {}
  set gates {}
  dict for { name inst } $cells {
    if { [string match flop_* $name] } {
      lappend low_pins [$inst findITerm D]
      [$inst findITerm SCE] connect $::scan_enable
      [$inst findITerm CLK] connect $::clock_net
    } elseif { ![string match tie_* $name] && ![string match diode_* $name] } {
      lappend gates $inst
      lappend low_pins {*}[inputs $inst]
    }
  }
  set high [odb::dbNet_create $block ${cluster}_high]
  [[dict get $cells tie_high] findITerm L_HI] connect $high
  dict for { name inst } $cells {
    if { [string match flop_* $name] } { [$inst findITerm RESET_B] connect $high }
  }
  set tie_nets [list $high]
  for { set index 0 } { $index < $low_ties } { incr index } {
    set net [odb::dbNet_create $block ${cluster}_low_$index]
    [[dict get $cells tie_low_$index] findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins [expr { $index * $spare_tie_loads }] [expr { ($index + 1) * $spare_tie_loads - 1 }]] {
      $iterm connect $net
    }
    lappend tie_nets $net
  }

  # The gates, diodes, tie cells and tie nets are don't-touch; the flops stay free for the stitch and
  # the clock tree
  dict for { name inst } $cells {
    if { ![string match flop_* $name] } { $inst setDoNotTouch 1 }
  }
  foreach net $tie_nets { $net setDoNotTouch 1 }
  puts $report [format "%s %.2f %.2f" $cluster [microns $x] [microns $y]]
}
global_connect

# CLUSTER REPORT
# Cells and area by type, and the furthest that a point of a row, outside the macros and the
# keep-out, lies from the nearest cluster's centre
set by_type [dict create]
foreach member $members {
  lassign $member name master
  dict incr by_type $master [llength $places]
}
set spare_area 0.0
dict for { master count } $by_type {
  set area [expr { [microns [[$db findMaster $master] getWidth]] * [microns [[$db findMaster $master] getHeight]] }]
  set spare_area [expr { $spare_area + $count * $area }]
  puts $report [format "cells %-18s %5d  %9.1f um2" $master $count [expr { $count * $area }]]
}
puts $report [format "cells total %d in %d clusters, %.1f um2" $spare_count [llength $places] $spare_area]
set centres [lmap place $places { list [expr { [lindex $place 2] + $cluster_width / 2 }] [expr { [lindex $place 3] + $cluster_height / 2 }] }]
set furthest 0
set furthest_point {}
set sample [database_units 10.0]
foreach row $rows {
  set box [$row getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  for { set x [$box xMin] } { $x <= [$box xMax] } { incr x $sample } {
    set inside 0
    foreach other $solid {
      if { [overlaps [list $x $y [expr { $x + 1 }] [expr { $y + 1 }]] $other] } { set inside 1; break }
    }
    if { $inside } { continue }
    set nearest 1e30
    foreach centre $centres {
      set distance [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]
      if { $distance < $nearest } { set nearest $distance }
    }
    if { $nearest > $furthest } {
      set furthest $nearest
      set furthest_point [list $x $y]
    }
  }
}
puts $report [format "furthest row point from a cluster centre: %.1f um, at %.1f %.1f um" [microns $furthest] \
  [microns [lindex $furthest_point 0]] [microns [lindex $furthest_point 1]]]
close $report
puts "spare cells: $spare_count, [format %.1f $spare_area] um2, furthest row point [format %.1f [microns $furthest]] um from a cluster"

# TREES
# Sinks of a net through the buffers and inverter pairs that placement's repair put on it, which go.
# Every sink must see the net's own polarity.
proc tree_sinks { net { inverted 0 } } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $master -> kind] && ![$inst isDoNotTouch] } {
      set output [[$inst getFirstOutput] getNet]
      $iterm disconnect
      if { $output ne "NULL" } {
        lappend sinks {*}[tree_sinks $output [expr { $kind eq "inv" ? !$inverted : $inverted }]]
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    } elseif { $inverted } {
      error "[$inst getName]/[[$iterm getMTerm] getName] takes [$net getName] inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Sinks split into count groups by repeated halving across their longer spread
proc split_sinks { sinks count } {
  if { $count <= 1 || [llength $sinks] <= 1 } { return [list $sinks] }
  set xs [lmap iterm $sinks { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $sinks { lindex [$iterm getAvgXY] 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set ordered [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [$iterm getAvgXY] $axis] }]]
  set first [expr { ($count + 1) / 2 }]
  set cut [expr { [llength $ordered] * $first / $count }]
  set low [lmap item [lrange $ordered 0 [expr { $cut - 1 }]] { lindex $item 0 }]
  set high [lmap item [lrange $ordered $cut end] { lindex $item 0 }]
  return [concat [split_sinks $low $first] [split_sinks $high [expr { $count - $first }]]]
}

proc middle { sinks } {
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr { $x + $sink_x }]
    set y [expr { $y + $sink_y }]
  }
  return [list [expr { round($x / [llength $sinks]) }] [expr { round($y / [llength $sinks]) }]]
}

proc add_tree_buffer { name master place input } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
  lassign $place x y
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block $name]
  [$inst findITerm X] connect $output
  lappend ::tree_objects $inst $output
  incr ::tree_buffers
  return $output
}

# A level drives up to tree_fanout groups, each of which the next level serves, so that every sink
# lies the same number of buffers below the root
proc build_level { net sinks levels name } {
  if { $levels <= 1 } {
    foreach iterm $sinks { $iterm connect $net }
    return
  }
  set count [expr { min($::tree_fanout, int(ceil(double([llength $sinks]) / pow($::tree_fanout, $levels - 1)))) }]
  set index 0
  foreach group [split_sinks $sinks $count] {
    set master [expr { $levels == 2 ? $::tree_leaf_cell : [lindex $::tree_cells [expr { min($levels - 3, [llength $::tree_cells] - 1) }]] }]
    set output [add_tree_buffer ${name}_$index $master [middle $group] $net]
    build_level $output $group [expr { $levels - 1 }] ${name}_$index
    incr index
  }
}

# Roots: the qualifying gate's scan enable, and every cell that drives more reset pins than the
# fanout limit through buffers and inverters, which are the reset muxes of test mode
proc root_of { net } {
  set driver [$net getFirstOutput]
  while { $driver ne "NULL" } {
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } { return $driver }
    set input [[lindex [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0] getNet]
    set driver [$input getFirstOutput]
  }
  return "NULL"
}
set reset_loads [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } { continue }
  set root [root_of [$pin getNet]]
  if { $root ne "NULL" } { dict incr reset_loads $root }
}
set roots [list scan_enable [$block findITerm u_scan_en_gate/X]]
dict for { root count } $reset_loads {
  set inst [$root getInst]
  if { $count <= $tree_fanout || [string match sg13g2_tie* [[$inst getMaster] getName]] } { continue }
  if { ![regexp {u_([a-z]+)_r[a-z]+_[a-z]+(\.u_cell)?$} [$inst getName] -> domain] } {
    set domain [string map {. _} [$inst getName]]
  }
  lappend roots ${domain}_reset $root
}

set tree_objects {}
foreach { name driver } $roots {
  set net [$driver getNet]
  set sinks [tree_sinks $net]
  set ::tree_buffers 0
  if { [llength $sinks] <= $tree_fanout } {
    foreach iterm $sinks { $iterm connect $net }
    puts [format "%s tree: %d sinks on the driver's own net" $name [llength $sinks]]
    continue
  }
  set levels 1
  while { pow($tree_fanout, $levels) < [llength $sinks] } { incr levels }
  set root [add_tree_buffer ${name}_tree $tree_root_cell [center [$driver getInst]] $net]
  build_level $root $sinks $levels ${name}_tree
  puts [format "%s tree: %d sinks, %d levels of buffers, %d buffers" $name [llength $sinks] $levels $::tree_buffers]
}

# Don't-touch once every tree stands, since a don't-touch net takes no new pin
foreach object $tree_objects { $object setDoNotTouch 1 }

# CHECKPOINT
write_db $::env(OUT)/$top.odb
write_def $::env(OUT)/$top.def
