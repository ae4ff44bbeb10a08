# LIMITS
set share_of_limit 0.35                 ;# 70% of the LEF's DC limits halved for 125 C over 15 years
# The currents are sign-off's at the peak workload window, where the specification sets the EM budget.
# The 1.25 factor belongs to the IR target alone.
set workload_scale 1.0
set tile 20.0                           ;# um, for the search of wires under a segment

set failures 0
proc verdict { ok text } {
  if { $ok } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# INPUTS
foreach name {DEF LEFS TECH_LEF CURRENTS NETS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL  the environment gives no $name"
    exit 2
  }
}
foreach name [concat $::env(DEF) $::env(LEFS) $::env(TECH_LEF)] {
  if { ![file readable $name] } {
    puts "FAIL  cannot read $name"
    exit 2
  }
}

# CURRENT LIMITS
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a metal and in mA per cut on a via layer
set stream [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)} $line -> name] } {
    set layer $name
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer } {
    set layer ""
  } elseif { $layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value] } {
    set limit($layer) $value
  }
}
close $stream
foreach name [lsort [array names limit]] {
  puts [format "%-10s LEF %6.2f mA, allowed %6.3f mA at the workload's current" $name $limit($name) \
    [expr { $limit($name) * $share_of_limit / $workload_scale }]]
}

# LAYOUT
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc tiles { x0 y0 x1 y1 } {
  set keys {}
  for { set i [expr { int(floor($x0 / $::tile)) }] } { $i <= int(floor($x1 / $::tile)) } { incr i } {
    for { set j [expr { int(floor($y0 / $::tile)) }] } { $j <= int(floor($y1 / $::tile)) } { incr j } {
      lappend keys "$i,$j"
    }
  }
  return $keys
}

# Widest wire or pin of the net on the layer that holds the segment, measured across its direction
proc widest { layer segment horizontal } {
  lassign $segment x0 y0 x1 y1
  set key "$layer,[expr { int(floor(($x0 + $x1) / 2 / $::tile)) }],[expr { int(floor(($y0 + $y1) / 2 / $::tile)) }]"
  if { ![info exists ::wires($key)] } { return "" }
  set width ""
  foreach box $::wires($key) {
    lassign $box bx0 by0 bx1 by1
    if { min($x0, $x1) < $bx0 - 1e-4 || max($x0, $x1) > $bx1 + 1e-4 || min($y0, $y1) < $by0 - 1e-4 || max($y0, $y1) > $by1 + 1e-4 } {
      continue
    }
    set across [expr { $horizontal ? $by1 - $by0 : $bx1 - $bx0 }]
    if { $width eq "" || $across > $width } { set width $across }
  }
  return $width
}

proc layer_order { a b } {
  return [expr { [[$::tech findLayer $a] getNumber] - [[$::tech findLayer $b] getNumber] }]
}

proc cut_count { via } {
  if { [$via hasParams] } {
    set params [$via getViaParams]
    return [expr { [$params getNumCutRows] * [$params getNumCutCols] }]
  }
  set cuts 0
  foreach box [$via getBoxes] {
    if { [[$box getTechLayer] getType] eq "CUT" } { incr cuts }
  }
  return $cuts
}

# EACH NET
foreach net_name $::env(NETS) {
  set net [$block findNet $net_name]
  set file [file join $::env(CURRENTS) $net_name.current.csv]
  if { $net eq "NULL" } {
    verdict 0 "$net_name is a net of the layout"
    continue
  }
  if { ![file readable $file] } {
    verdict 0 "current file $file can be read"
    continue
  }

  # Wires, vias and pins of the net, by layer and tile. A via's outline also stands for its metal on
  # both layers, which the solver models as wire.
  array unset wires
  array unset vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x0 [expr { double([$box xMin]) / $dbu }]
      set y0 [expr { double([$box yMin]) / $dbu }]
      set x1 [expr { double([$box xMax]) / $dbu }]
      set y1 [expr { double([$box yMax]) / $dbu }]
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via eq "NULL" } { set via [$box getTechVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set entry [list $x0 $y0 $x1 $y1 [cut_count $via] [format "%.3f,%.3f" [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]]
        foreach key [tiles $x0 $y0 $x1 $y1] {
          lappend vias([join $layers ,],$key) $entry
          foreach layer $layers { lappend wires($layer,$key) [list $x0 $y0 $x1 $y1] }
        }
      } else {
        set layer [[$box getTechLayer] getName]
        foreach key [tiles $x0 $y0 $x1 $y1] { lappend wires($layer,$key) [list $x0 $y0 $x1 $y1] }
      }
    }
  }

  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      set x0 [expr { double([$rect xMin]) / $dbu }]
      set y0 [expr { double([$rect yMin]) / $dbu }]
      set x1 [expr { double([$rect xMax]) / $dbu }]
      set y1 [expr { double([$rect yMax]) / $dbu }]
      foreach key [tiles $x0 $y0 $x1 $y1] { lappend wires([$layer getName],$key) [list $x0 $y0 $x1 $y1] }
    }
  }

  # Segments of the solver's grid
  # A wire segment takes the width of the widest wire or pin that holds it whole, or else the narrower
  # of the widest at its two ends, which is the case where the solver joins a cell's pin to its rail.
  # A via carries the sum of the segments that meet it, spread over its cuts.
  set stream [open $file]
  set header [gets $stream]
  if { $header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current" } {
    verdict 0 "$file has the solver's columns, not '$header'"
    close $stream
    continue
  }
  array unset via_current
  array unset layer_worst
  array unset via_cuts
  set rows 0
  set unread {}
  set unplaced {}
  set over {}
  set worst 0.0
  set worst_text ""
  while { [gets $stream line] >= 0 } {
    incr rows
    set fields [split $line ","]
    if { [llength $fields] != 7 } {
      lappend unread "line [expr { $rows + 1 }]"
      continue
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if { ![string is double -strict $current] || ![string is double -strict $x0] || ![string is double -strict $y0]
         || ![string is double -strict $x1] || ![string is double -strict $y1] } {
      lappend unread "line [expr { $rows + 1 }]"
      continue
    }
    set current [expr { abs($current) * 1000.0 }]
    if { $layer0 eq $layer1 } {
      if { ![info exists limit($layer0)] } {
        lappend unplaced "$layer0 has no limit"
        continue
      }
      set horizontal [expr { abs($x1 - $x0) >= abs($y1 - $y0) }]
      set width [widest $layer0 [list $x0 $y0 $x1 $y1] $horizontal]
      if { $width eq "" } {
        set start [widest $layer0 [list $x0 $y0 $x0 $y0] $horizontal]
        set end [widest $layer0 [list $x1 $y1 $x1 $y1] $horizontal]
        if { $start ne "" && $end ne "" } { set width [expr { min($start, $end) }] }
      }
      if { $width eq "" } {
        lappend unplaced "$layer0 ($x0 $y0) ($x1 $y1)"
        continue
      }
      set density [expr { $current / $width }]
      set ratio [expr { $density / ($limit($layer0) * $share_of_limit / $workload_scale) }]
      set text [format "%s segment (%s %s) (%s %s): %.4f mA on %.2f um" $layer0 $x0 $y0 $x1 $y1 $current $width]
    } else {
      set found ""
      foreach layers [list [list $layer0 $layer1] [list $layer1 $layer0]] {
        foreach point [list [list $x0 $y0] [list $x1 $y1]] {
          lassign $point px py
          set key "[join $layers ,],[expr { int(floor($px / $tile)) }],[expr { int(floor($py / $tile)) }]"
          if { $found ne "" || ![info exists vias($key)] } { continue }
          foreach entry $vias($key) {
            lassign $entry bx0 by0 bx1 by1 cuts center
            if { $px >= $bx0 - 1e-4 && $px <= $bx1 + 1e-4 && $py >= $by0 - 1e-4 && $py <= $by1 + 1e-4 } {
              set found [list [join $layers ,] $center $cuts]
              break
            }
          }
        }
      }
      # The solver may join a via's two layers at nodes just beside it
      if { $found eq "" } {
        set layers [join [lsort -command layer_order [list $layer0 $layer1]] ,]
        set key "$layers,[expr { int(floor(($x0 + $x1) / 2 / $tile)) }],[expr { int(floor(($y0 + $y1) / 2 / $tile)) }]"
        if { [info exists vias($key)] } {
          foreach entry $vias($key) {
            lassign $entry bx0 by0 bx1 by1 cuts center
            if { $bx0 <= max($x0, $x1) && $bx1 >= min($x0, $x1) && $by0 <= max($y0, $y1) && $by1 >= min($y0, $y1) } {
              set found [list $layers $center $cuts]
              break
            }
          }
        }
      }
      if { $found eq "" } {
        lappend unplaced "$layer0-$layer1 ($x0 $y0) ($x1 $y1)"
        continue
      }
      set via_key [join $found " "]
      if { ![info exists via_current($via_key)] } { set via_current($via_key) 0.0 }
      set via_current($via_key) [expr { $via_current($via_key) + $current }]
      continue
    }
    if { $ratio > $worst } {
      set worst $ratio
      set worst_text $text
    }
    if { ![info exists layer_worst($layer0)] || $ratio > [lindex $layer_worst($layer0) 0] } {
      set layer_worst($layer0) [list $ratio $text]
    }
    if { $ratio > 1.0 } { lappend over [format "%s, %.0f%% of the allowed density" $text [expr { 100 * $ratio }]] }
  }
  close $stream

  # Vias, each over its cuts
  set via_count 0
  foreach via_key [array names via_current] {
    lassign $via_key layers center cuts
    set cut_layer ""
    set bottom [$tech findLayer [lindex [split $layers ,] 0]]
    set top [$tech findLayer [lindex [split $layers ,] 1]]
    if { [$bottom getRoutingLevel] > [$top getRoutingLevel] } { lassign [list $top $bottom] bottom top }
    set cut_layer [[$bottom getUpperLayer] getName]
    incr via_count
    if { ![info exists limit($cut_layer)] || $cuts < 1 } {
      lappend unplaced "$cut_layer at $center has no limit or no cut"
      continue
    }
    set per_cut [expr { $via_current($via_key) / $cuts }]
    set ratio [expr { $per_cut / ($limit($cut_layer) * $share_of_limit / $workload_scale) }]
    set text [format "%s via at (%s), %d cuts: %.4f mA a cut" $cut_layer $center $cuts $per_cut]
    if { $ratio > $worst } {
      set worst $ratio
      set worst_text $text
    }
    if { ![info exists layer_worst($cut_layer)] || $ratio > [lindex $layer_worst($cut_layer) 0] } {
      set layer_worst($cut_layer) [list $ratio $text]
    }
    if { $ratio > 1.0 } { lappend over [format "%s, %.0f%% of the allowed current" $text [expr { 100 * $ratio }]] }
  }

  # Worst of each layer and cut layer
  foreach name [lsort -command layer_order [array names layer_worst]] {
    lassign $layer_worst($name) ratio text
    puts [format "%s %-9s worst %5.1f%% of its budget, %s" $net_name $name [expr { 100 * $ratio }] $text]
  }

  puts "$net_name: $rows segments in $file, $via_count vias"
  verdict [expr { $rows > 0 && [llength $unread] == 0 }] \
    "$net_name: every line of the current file is read[expr { [llength $unread] ? ", not [llength $unread]: [join [lrange $unread 0 4] {, }]" : "" }]"
  verdict [expr { [llength $unplaced] == 0 }] \
    "$net_name: every segment lies on a wire or via of the layout[expr { [llength $unplaced] ? ", [llength $unplaced] do not: [join [lrange $unplaced 0 4] {; }]" : "" }]"
  verdict [expr { [llength $over] == 0 }] [format "%s: worst %.0f%% of the allowed density, %s%s" $net_name [expr { 100 * $worst }] $worst_text \
    [expr { [llength $over] ? "; [llength $over] over: [join [lrange $over 0 4] {; }]" : "" }]]
}

# VERDICT
if { $failures > 0 } {
  puts "supply electromigration: FAIL, $failures checks failed"
  exit 1
}
puts "supply electromigration: PASS"
