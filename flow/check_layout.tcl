set here [file dirname [info script]]
source [file join $here layout_targets.tcl]

set failures 0
proc verdict { ok text } {
  if { $ok } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns { value } { return [expr { double($value) / $::dbu }] }
proc box_microns { box } {
  return [format "(%.1f %.1f) (%.1f %.1f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Overlap with a positive area, on boxes given as {xmin ymin xmax ymax}
proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}
proc covers { outer inner } {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr { $ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1 }]
}
proc corners { box } { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
proc first_names { names } {
  set shown [lrange $names 0 4]
  if { [llength $names] > 5 } { lappend shown "and [expr { [llength $names] - 5 }] more" }
  return [join $shown ", "]
}

# LAYOUT
foreach name {DEF LEFS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL  the environment gives no $name"
    exit 2
  }
}
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

# FLOW SETTINGS
set flow [interp create]
$flow eval [list source [file join $here settings.tcl]]
proc flow_setting { name } { return [$::flow eval [list set $name]] }

# UTILIZATION
set core [corners [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set keepout_dbu [expr { round($keepout_size * $dbu) }]
set keepout [list [expr { $core_x1 - $keepout_dbu }] [expr { $core_y1 - $keepout_dbu }] $core_x1 $core_y1]
set counted_area 0.0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } { continue }
  if { [string match CORE* $type] || $type eq "BLOCK" } {
    set box [$inst getBBox]
    set counted_area [expr { $counted_area + double([$box getDX]) * [$box getDY] }]
  }
}
set free_area [expr { double($core_x1 - $core_x0) * ($core_y1 - $core_y0) - double($keepout_dbu) * $keepout_dbu }]
set utilization [expr { $counted_area / $free_area }]
verdict [expr { $utilization <= $max_utilization }] \
  [format "utilization %.1f%% of the core less the keep-out, at most %.0f%%" [expr { 100 * $utilization }] [expr { 100 * $max_utilization }]]
set planned [flow_setting core_utilization]
verdict [expr { $planned <= $max_utilization }] "the floorplan plans a utilization of $planned, at most $max_utilization"

# KEEP-OUT
verdict [expr { [flow_setting keepout_size] >= $keepout_size }] "the flow's keep-out is [flow_setting keepout_size] um, at least $keepout_size um"
set keepout_text [format "the keep-out (%.2f %.2f) (%.2f %.2f)" {*}[lmap value $keepout { microns $value }]]

set intruders {}
foreach inst [$block getInsts] {
  if { [overlaps [corners [$inst getBBox]] $keepout] } { lappend intruders [$inst getName] }
}
verdict [expr { [llength $intruders] == 0 }] "no instance in $keepout_text ([llength $intruders] found[expr { [llength $intruders] ? ": [first_names $intruders]" : "" }])"

set placement_blocked 0
set nearest ""
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] || [$blockage getMaxDensity] > 0.0 || [$blockage getInstance] ne "NULL" } { continue }
  set box [$blockage getBBox]
  if { [covers [corners $box] $keepout] } { set placement_blocked 1 }
  if { [overlaps [corners $box] $keepout] } { set nearest [box_microns $box] }
}
verdict $placement_blocked "a full placement blockage covers $keepout_text[expr { !$placement_blocked && $nearest ne "" ? " (one covers only $nearest)" : "" }]"

set unblocked {}
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } { continue }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $layer && [covers [corners $box] $keepout] } { set blocked 1 }
  }
  if { !$blocked } { lappend unblocked [$layer getName] }
}
verdict [expr { [llength $unblocked] == 0 }] "routing blockages cover $keepout_text on every routing layer[expr { [llength $unblocked] ? " (none on [join $unblocked {, }])" : "" }]"

set grid_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [overlaps [corners $box] $keepout] } {
        lappend grid_shapes "[$net getName] on [[$box getTechLayer] getName] at [box_microns $box]"
      }
    }
  }
}
verdict [expr { [llength $grid_shapes] == 0 }] "no grid or special wire in $keepout_text[expr { [llength $grid_shapes] ? " ([llength $grid_shapes] found: [first_names $grid_shapes])" : "" }]"

# PADS
# Each pad belongs to the die edge nearest its centre, and is ranked counter-clockwise along it
lassign [corners [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set found [dict create south {} east {} north {} west {}]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } { continue }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set gaps [list [expr { $y - $die_y0 }] south [expr { $die_x1 - $x }] east [expr { $die_y1 - $y }] north [expr { $x - $die_x0 }] west]
  set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
  set rank [dict get {south 1 east 1 north -1 west -1} $side]
  set along [expr { $side in {south north} ? $x : $y }]
  dict lappend found $side [list [expr { $rank * $along }] [$inst getName]]
}
foreach side {south east north west} {
  set placed [lmap item [lsort -integer -index 0 [dict get $found $side]] { lindex $item 1 }]
  set expected [dict get $pinout $side]
  set first_miss -1
  for { set i 0 } { $i < max([llength $placed], [llength $expected]) } { incr i } {
    if { [lindex $placed $i] ne [lindex $expected $i] } { set first_miss $i; break }
  }
  if { $first_miss < 0 } {
    verdict 1 "the $side side holds its [llength $expected] pads in the pinout's order"
  } else {
    verdict 0 "the $side side holds [llength $placed] pads, and position [expr { $first_miss + 1 }] is '[lindex $placed $first_miss]' where the pinout has '[lindex $expected $first_miss]'"
  }
}

# MACROS
# South-row banks are mirrored and north-row banks upright, so that both face their pins, on the
# bottom edge of the macro, to the spine. The table macro sits in the spine between the rows.
set core_middle [expr { ($core_y0 + $core_y1) / 2 }]
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master in $bank_macros } { lappend banks $inst }
  if { $master eq $table_macro } { lappend tables $inst }
}
verdict [expr { [llength $banks] == 2 * $bank_count && [llength $tables] == 1 }] \
  "[llength $banks] bank macros and [llength $tables] table macro, against [expr { 2 * $bank_count }] and 1"

set row_top $core_y0
set row_bottom $core_y1
foreach inst $banks {
  set box [$inst getBBox]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set north [expr { $middle > $core_middle }]
  set row [expr { $north ? "north" : "south" }]
  set wanted [expr { $north ? "R0" : "MX" }]
  if { $north } {
    set row_bottom [expr { min($row_bottom, [$box yMin]) }]
  } else {
    set row_top [expr { max($row_top, [$box yMax]) }]
  }
  set pin_sum 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } { continue }
    set pin [$iterm getBBox]
    set pin_sum [expr { $pin_sum + ([$pin yMin] + [$pin yMax]) / 2.0 }]
    incr pin_count
  }
  set pin_middle [expr { $pin_count ? $pin_sum / $pin_count : $middle }]
  set facing [expr { $north ? $pin_middle < $middle : $pin_middle > $middle }]
  verdict [expr { [$inst getOrient] eq $wanted && $facing && $pin_count > 0 }] \
    "[$inst getName] in the $row row is [$inst getOrient] (wants $wanted), pins [expr { $facing ? "facing" : "turned away from" }] the spine"
}
foreach inst $tables {
  set box [$inst getBBox]
  verdict [expr { [$box yMin] >= $row_top && [$box yMax] <= $row_bottom }] \
    "[$inst getName] lies in the spine between the bank rows, at [box_microns $box]"
}

# SCAN CHAINS
set lockup_latch [flow_setting lockup_latch]
# A chain is followed from its receive pad, through any buffers, delay cells, inverters and lockup
# latches, into one scan flop's SCD pin, from that flop's output to the next SCD pin, and so on to the
# A1 pin of its scan mux.
proc repeater_sense { inst } {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } { return 0 }
  if { [string match sg13g2_inv_* $master] } { return 1 }
  if { $master eq $::lockup_latch } { return 0 }
  return -1
}

# Pins that a net reaches through repeaters, each with 1 where an odd number of inverters lies between
proc loads { net { inverted 0 } } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set sense [repeater_sense $inst]
    if { $sense < 0 } {
      lappend pins [list $iterm $inverted]
      continue
    }
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
        lappend pins {*}[loads [$out getNet] [expr { $inverted ^ $sense }]]
      }
    }
  }
  return $pins
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && ![$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc pin_name { iterm } { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

set scan_flops [lmap inst [$block getInsts] { expr { [string match $scan_flop_pattern [[$inst getMaster] getName]] ? $inst : [continue] } }]
set chained [dict create]
set lengths {}
verdict [expr { [flow_setting scan_chains] == $scan_chains }] "the flow stitches [flow_setting scan_chains] chains, against $scan_chains"
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set link [expr { $chain / 4 }]
  set bit [expr { $chain % 4 }]
  set pad [$block findInst u_pad_link${link}_rxd_$bit]
  set mux_name u_core.u_scan_mux$chain.u_cell
  set mux [$block findInst $mux_name]
  if { $pad eq "NULL" || $mux eq "NULL" } {
    verdict 0 "chain $chain: no pad u_pad_link${link}_rxd_$bit or no mux $mux_name"
    continue
  }
  set nets [output_nets $pad]
  set length 0
  set problem ""
  set last ""
  while { $problem eq "" } {
    set next {}
    set ends 0
    foreach net $nets {
      foreach load [loads $net] {
        set iterm [lindex $load 0]
        set name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if { $name eq "SCD" && [string match $scan_flop_pattern [[$inst getMaster] getName]] } { lappend next $inst }
        if { $inst eq $mux && $name eq "A1" } { incr ends }
      }
    }
    if { $ends && ![llength $next] } { break }
    if { [llength $next] != 1 } {
      set problem [expr { [llength $next] ? "forks into [llength $next] scan inputs" : "stops" }]
      set problem "$problem after [expr { $last eq "" ? "its pad" : [$last getName] }]"
      break
    }
    set last [lindex $next 0]
    if { [dict exists $chained [$last getName]] } {
      set problem "meets [$last getName] a second time"
      break
    }
    dict set chained [$last getName] $chain
    incr length
    set nets [output_nets $last]
  }
  if { $problem eq "" && [string match *sync.stage1* [$last getName]] } {
    set problem "ends on a synchronizer's first stage, [$last getName]"
  }
  set out_pad u_pad_link${link}_txd_$bit
  set drives_pad 0
  foreach net [output_nets $mux] {
    foreach load [loads $net] {
      if { [[[lindex $load 0] getInst] getName] eq $out_pad } { set drives_pad 1 }
    }
  }
  if { $problem eq "" && !$drives_pad } { set problem "ends on $mux_name, which does not drive $out_pad" }
  lappend lengths $length
  verdict [expr { $problem eq "" }] \
    "chain $chain from u_pad_link${link}_rxd_$bit to $mux_name: [expr { $problem eq "" ? "$length flops" : $problem }]"
}

set unchained [lmap inst $scan_flops { expr { [dict exists $chained [$inst getName]] ? [continue] : [$inst getName] } }]
verdict [expr { [llength $scan_flops] > 0 && [llength $unchained] == 0 }] \
  "[dict size $chained] of [llength $scan_flops] scan flops are on a chain[expr { [llength $unchained] ? " (not: [first_names $unchained])" : "" }]"
if { [llength $lengths] } {
  puts [format "      chain lengths %d to %d" [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}

set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_df* $master] } { lappend plain_flops [$inst getName] }
}
verdict [expr { [llength $plain_flops] == 0 }] "no flop is left without scan ([llength $plain_flops] found[expr { [llength $plain_flops] ? ": [first_names $plain_flops]" : "" }])"

proc uninverted_loads { inst } {
  set pins [dict create]
  if { $inst eq "NULL" } { return $pins }
  foreach net [output_nets $inst] {
    foreach load [loads $net] {
      lassign $load iterm inverted
      if { !$inverted } { dict set pins [pin_name $iterm] 1 }
    }
  }
  return $pins
}

# The scan_en_i pad feeds the AND gate u_scan_en_gate, and the test_mode_i pad its other input, both
# uninverted through any buffers
set enable_pad [$block findInst u_pad_scan_en]
set enable_gate [$block findInst u_scan_en_gate]
set gate_ok 0
if { $enable_gate eq "NULL" } {
  set gate_text "missing"
} elseif { ![string match sg13g2_and2_* [[$enable_gate getMaster] getName]] } {
  set gate_text "a [[$enable_gate getMaster] getName]"
} else {
  set from_enable [uninverted_loads $enable_pad]
  set from_mode [uninverted_loads [$block findInst u_pad_test_mode]]
  set sources {}
  set inputs {}
  foreach pin {A B} {
    set iterm [$enable_gate findITerm $pin]
    set name [pin_name $iterm]
    if { [dict exists $from_enable $name] } {
      set source scan_en_i
    } elseif { [dict exists $from_mode $name] } {
      set source test_mode_i
    } elseif { [$iterm getNet] ne "NULL" } {
      set source "net [[$iterm getNet] getName]"
    } else {
      set source nothing
    }
    lappend sources $source
    lappend inputs "$pin on $source"
  }
  set gate_ok [expr { [lsort $sources] eq {scan_en_i test_mode_i} }]
  set gate_text [join $inputs ", "]
}
verdict $gate_ok "u_scan_en_gate ANDs scan_en_i with test_mode_i, both uninverted ($gate_text)"

# Every scan flop and clock gate takes its scan enable from that gate, uninverted
set enable_pins [expr { $gate_ok ? [uninverted_loads $enable_gate] : [dict create] }]
set stray {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match $scan_flop_pattern $master] && ![string match $clock_gate_pattern $master] } { continue }
  if { ![dict exists $enable_pins [$inst getName]/SCE] } { lappend stray [$inst getName] }
}
verdict [expr { $gate_ok && [llength $stray] == 0 }] \
  "scan_en_i reaches the SCE pin of every scan flop and clock gate through u_scan_en_gate[expr { [llength $stray] ? " (not: [first_names $stray])" : "" }]"

# ROUTING LAYERS
lassign [split [flow_setting signal_layers] -] flow_bottom flow_top
proc level { name } {
  set layer [$::tech findLayer $name]
  return [expr { $layer eq "NULL" ? -1 : [$layer getRoutingLevel] }]
}
verdict [expr { [level $flow_bottom] >= [level $signal_bottom_layer] && [level $flow_top] >= 1 && [level $flow_top] <= [level $signal_top_layer] }] \
  "the flow routes signals on $flow_bottom to $flow_top, within $signal_bottom_layer to $signal_top_layer"

# Only clock nets may rise above the signal layers, and no further than the trunk's layer
set decoder [odb::dbWireDecoder]
set high_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  set limit [level [expr { [$net getSigType] eq "CLOCK" ? $clock_top_layer : $signal_top_layer }]]
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } { lappend layers [$box getTechLayer] }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $decoder begin $wire
    while { [set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
        lappend layers [$decoder getLayer]
      }
    }
  }
  foreach layer $layers {
    if { [$layer getRoutingLevel] > $limit } {
      lappend high_nets "[$net getName] on [$layer getName]"
      break
    }
  }
}
verdict [expr { [llength $high_nets] == 0 }] \
  "no signal wire above $signal_top_layer, nor a clock wire above $clock_top_layer[expr { [llength $high_nets] ? " ([first_names $high_nets])" : "" }]"

# RESULT
if { $failures } {
  puts "layout check: $failures failed on $::env(DEF)"
  exit 1
}
puts "layout check: all passed on $::env(DEF)"
exit 0
