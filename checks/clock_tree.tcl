# LIMITS
set clock_name clk_core
set insertion_limit 3.5                 ;# ns, from clk_core_i to every register and macro clock pin
set skew_limit 0.6
set width_factor 2.0                    ;# clock nets above the leaf level, against the layer's minimum width
set taper_limit 3.78                    ;# um, one cell row
set macro_clock_pins {A_CLK A_BIST_CLK}
set scan_flop_pattern sg13g2_sdfrbp*                ;# with Q_N and Q-only
set lockup_latch sg13g2_dllrq_1

set failures 0
proc verdict { ok text } {
  if { $ok } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc clock_names { pin } {
  set names {}
  foreach clock [get_property $pin clocks] { lappend names [get_full_name $clock] }
  return $names
}

proc first_names { names } {
  set shown [lrange $names 0 4]
  if { [llength $names] > 5 } { lappend shown "and [expr { [llength $names] - 5 }] more" }
  return [join $shown ", "]
}

# INPUTS
foreach name {DEF LEFS LIBS SDC MODE CORNER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL  the environment gives no $name"
    exit 2
  }
}
foreach name [concat $::env(DEF) $::env(LEFS) $::env(LIBS) $::env(SDC)] {
  if { ![file readable $name] } {
    puts "FAIL  cannot read $name"
    exit 2
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
puts "clock tree of $clock_name, mode $mode, corner $corner, layout $::env(DEF)"

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each set_max_transition -clock_path of the mode's SDC is kept, to read the tree's slews against it
set clock_slew_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition { args } {
  if { [lsearch -exact $args -clock_path] >= 0 } {
    lappend ::clock_slew_limits $args
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $::env(SDC)

# PARASITICS
set spef [expr { [info exists ::env(SPEF)] ? $::env(SPEF) : "" }]
set extracted [expr { $spef ne "" && [file readable $spef] }]
verdict $extracted "extracted parasitics for $corner ([expr { $spef eq "" ? "none given" : $spef }])"
if { $extracted } {
  read_spef $spef
} else {
  puts "      the figures below have no wire parasitics and are not a sign-off result"
}
set_propagated_clock [all_clocks]

# CLOCK NETS
# A net is a leaf net when it drives a register or macro clock pin. The nets of the chip's ports run
# inside the pad ring, from the bond pad to the pad cell, and are left out of the width check.
set clock_nets [sta::find_all_clk_nets]
set tree_cells 0
set upper_nets {}
foreach net $clock_nets {
  set leaf 0
  set port 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set master [[$iterm getInst] getMaster]
      set cell [get_lib_cells -quiet [$master getName]]
      if { $cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
        incr tree_cells
      }
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if { $pin ne "" && [get_property $pin is_register_clock] } {
      set leaf 1
    }
    if { [lsearch -exact $macro_clock_pins [[$iterm getMTerm] getName]] >= 0 } {
      set leaf 1
    }
  }
  if { [llength [$net getBTerms]] > 0 } { set port 1 }
  if { !$leaf && !$port } { lappend upper_nets $net }
}
puts "clock nets: [llength $clock_nets], above the leaf level: [llength $upper_nets], buffers and inverters in the trees: $tree_cells"
verdict [expr { $tree_cells > 0 }] "a clock tree is built (buffers or inverters drive clock nets)"

# A clock net whose driver has no parasitics would be timed as a bare pin load
if { $extracted } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if { [string match " *" $line] } { dict set unannotated [string trim $line] 1 }
  }
  set bare {}
  foreach net $clock_nets {
    if { [llength [$net getBTerms]] > 0 } { continue }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set pin [get_full_name [get_pins [$iterm getName]]]
      if { [dict exists $unannotated $pin] } { lappend bare [$net getName] }
    }
  }
  verdict [expr { [llength $bare] == 0 }] \
    "every clock net inside the core has parasitics[expr { [llength $bare] ? ", [llength $bare] have none: [first_names $bare]" : "" }]"
}

# SINKS
# The timer's register list is filtered by each pin's own clocks, because its -clock option also
# returns registers of the generated and other clocks here
set macro_pins {}
set missing {}
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
foreach macro $macros {
  foreach pin_name $macro_clock_pins {
    set pin [get_pins -quiet -of_objects $macro -filter "lib_pin_name == $pin_name"]
    if { $pin eq "" } {
      lappend missing "[get_full_name $macro]/$pin_name"
    } elseif { [lsearch -exact [clock_names $pin] $clock_name] < 0 } {
      lappend missing "[get_full_name $pin] (clocks: [clock_names $pin])"
    } else {
      lappend macro_pins $pin
    }
  }
}
verdict [expr { [llength $macros] > 0 && [llength $missing] == 0 }] \
  "[llength $macros] macros have [join $macro_clock_pins " and "] on $clock_name[expr { [llength $missing] ? ": not [first_names $missing]" : "" }]"

set macro_names {}
foreach pin $macro_pins { lappend macro_names [get_full_name $pin] }
set sinks $macro_pins
set registers 0
foreach pin [all_registers -clock_pins] {
  if { [lsearch -exact [clock_names $pin] $clock_name] < 0 } { continue }
  if { [lsearch -exact $macro_names [get_full_name $pin]] >= 0 } { continue }
  lappend sinks $pin
  incr registers
}
puts [format "sinks of %s: %d register and %d macro clock pins" $clock_name $registers [llength $macro_pins]]

# INSERTION AND SKEW
# Both come from the late arrivals, derates included: insertion is the latest, skew the spread
set latest -1e9
set earliest 1e9
set latest_pin ""
set earliest_pin ""
set unknown {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6 } {
    lappend unknown [get_full_name $pin]
    continue
  }
  if { $arrival > $latest } {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if { $arrival < $earliest } {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
set counted [expr { [llength $sinks] - [llength $unknown] }]
verdict [expr { $counted > 0 && [llength $unknown] == 0 }] \
  "$counted sinks have a clock arrival[expr { [llength $unknown] ? ", [llength $unknown] have none: [first_names $unknown]" : "" }]"
if { $counted > 0 } {
  set skew [expr { $latest - $earliest }]
  verdict [expr { $latest <= $insertion_limit }] \
    [format "insertion %.3f ns (limit %.1f), latest at %s" $latest $insertion_limit $latest_pin]
  verdict [expr { $skew <= $skew_limit }] \
    [format "skew %.3f ns (limit %.1f), earliest %.3f ns at %s" $skew $skew_limit $earliest $earliest_pin]
}

# CLOCK-PATH SLEW
# Pins on the nets of the chip's ports see the board's slew and load, and are left out
if { [llength $clock_slew_limits] == 0 } {
  puts "      the SDC sets no set_max_transition -clock_path, so clock slew is not judged here"
}
foreach limit_args $clock_slew_limits {
  set limit ""
  set limited {}
  foreach word $limit_args {
    if { [string is double -strict $word] && $limit eq "" } {
      set limit $word
    } elseif { [string index $word 0] ne "-" } {
      foreach object $word {
        if { [catch { get_full_name $object } name] } {
          foreach clock [get_clocks $object] { lappend limited [get_full_name $clock] }
        } else {
          lappend limited $name
        }
      }
    }
  }
  set over {}
  set worst 0.0
  set pins 0
  foreach net $clock_nets {
    if { [llength [$net getBTerms]] > 0 } { continue }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if { $pin eq "" } { continue }
      set on_limited 0
      foreach clock [clock_names $pin] {
        if { [lsearch -exact $limited $clock] >= 0 } { set on_limited 1 }
      }
      if { !$on_limited } { continue }
      incr pins
      set slew [get_property $pin slew_max]
      if { $slew > $worst } { set worst $slew }
      if { $slew > $limit } { lappend over [format "%s %.3f" [get_full_name $pin] $slew] }
    }
  }
  verdict [expr { $pins > 0 && [llength $over] == 0 }] [format "clock slew at %d pins of %s: worst %.3f ns against %s ns%s" \
    $pins [join $limited ", "] $worst $limit [expr { [llength $over] ? ", over at [llength $over]: [first_names $over]" : "" }]]
}

# MACRO CLOCK PINS
# Where the environment gives MACRO_CLOCK_SLEW (ns), every macro clock pin is held to it at the slow
# corner, since the macros' read delay grows with the slew at their clock pin
if { [info exists ::env(MACRO_CLOCK_SLEW)] && $::env(MACRO_CLOCK_SLEW) ne "" && [string match slow* $corner] } {
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin $macro_pins {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || ![string is double $slew] } {
      lappend over "[get_full_name $pin] (no slew)"
      continue
    }
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if { $slew > $::env(MACRO_CLOCK_SLEW) } { lappend over [format "%s %.3f" [get_full_name $pin] $slew] }
  }
  verdict [expr { [llength $macro_pins] > 0 && [llength $over] == 0 }] [format "slew at %d macro clock pins: worst %.3f ns at %s, against %s ns%s" \
    [llength $macro_pins] $worst $worst_pin $::env(MACRO_CLOCK_SLEW) [expr { [llength $over] ? ", over at [llength $over]: [first_names $over]" : "" }]]
}

# LEAF NETS ROUND MACRO PAIRS
# Where the environment sets LEAVES_BESIDE_MACROS, no leaf net may reach round a macro or a pair of
# macros side by side: the box of a leaf net's pins must stay out of the pair's box, kept 1 um clear of
# its edges where the macros' own pins lie. Macros closer than 4 um form one pair.
if { [info exists ::env(LEAVES_BESIDE_MACROS)] && $::env(LEAVES_BESIDE_MACROS) ne "" } {
  proc um { value } { return [expr { double($value) / $::dbu }] }
  set pair_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend pair_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set joined 1
  while { $joined } {
    set joined 0
    set merged {}
    foreach box $pair_boxes {
      lassign $box a0 b0 a1 b1
      set found -1
      for { set index 0 } { $index < [llength $merged] } { incr index } {
        lassign [lindex $merged $index] x0 y0 x1 y1
        if { $a0 <= $x1 + 4.0 && $a1 >= $x0 - 4.0 && $b0 <= $y1 + 4.0 && $b1 >= $y0 - 4.0 } {
          set found $index
          break
        }
      }
      if { $found < 0 } {
        lappend merged $box
      } else {
        lassign [lindex $merged $found] x0 y0 x1 y1
        lset merged $found [list [expr { min($x0, $a0) }] [expr { min($y0, $b0) }] [expr { max($x1, $a1) }] [expr { max($y1, $b1) }]]
        set joined 1
      }
    }
    set pair_boxes $merged
  }
  set leaf_count 0
  set round {}
  foreach net $clock_nets {
    if { [lsearch -exact $upper_nets $net] >= 0 || [llength [$net getBTerms]] > 0 } { continue }
    incr leaf_count
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x0 [expr { min($x0, [um [$box xMin]]) }]
      set y0 [expr { min($y0, [um [$box yMin]]) }]
      set x1 [expr { max($x1, [um [$box xMax]]) }]
      set y1 [expr { max($y1, [um [$box yMax]]) }]
    }
    foreach pair $pair_boxes {
      lassign $pair a0 b0 a1 b1
      if { $x0 < $a1 - 1.0 && $x1 > $a0 + 1.0 && $y0 < $b1 - 1.0 && $y1 > $b0 + 1.0 } {
        lappend round [format "%s (%.0f %.0f to %.0f %.0f)" [$net getName] $x0 $y0 $x1 $y1]
        break
      }
    }
  }
  verdict [expr { [llength $pair_boxes] > 0 && $leaf_count > 0 && [llength $round] == 0 }] \
    "$leaf_count leaf nets beside [llength $pair_boxes] macro pairs, none round one[expr { [llength $round] ? ": [llength $round] reach round: [first_names $round]" : "" }]"
}

# WIRE WIDTHS
# Every routed segment of a net above the leaf level is held to the factor, at the width of its
# non-default rule, or of the layer where it has none. A segment without the rule on a net that has
# one is the router's taper into a pin, at the pin's width. A taper up to one cell row long is taken
# as pin access, and a longer one as a narrow wire. Via cuts and patches are not judged.
set decoder [odb::dbWireDecoder]
set narrow {}
set unrouted {}
set longest_taper 0
set longest_taper_net ""
set long_tapers {}
foreach net $upper_nets {
  set has_rule [expr { [$net getNonDefaultRule] ne "NULL" }]
  set segments 0
  set narrowest ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } { continue }
      set layer [$box getTechLayer]
      set width [expr { min([$box getDX], [$box getDY]) }]
      set ratio [expr { double($width) / [$layer getMinWidth] }]
      incr segments
      if { $narrowest eq "" || $ratio < [lindex $narrowest 0] } { set narrowest [list $ratio [$layer getName] $width] }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $decoder begin $wire
    set rule NULL
    set previous ""
    while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
        set rule NULL
        set previous ""
      } elseif { $op == $odb::dbWireDecoder_RULE } {
        set rule [$decoder getRule]
      } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
        set previous ""
      } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        set point [lrange [$decoder getPoint] 0 1]
        if { $previous ne "" && $point ne $previous } {
          set layer [$decoder getLayer]
          set length [expr { abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]) }]
          incr segments
          if { $rule eq "NULL" && $has_rule } {
            if { $length > $longest_taper } {
              set longest_taper $length
              set longest_taper_net [$net getName]
            }
            if { $length > $taper_limit * $dbu } {
              lappend long_tapers [format "%s %.2f um on %s" [$net getName] [expr { double($length) / $dbu }] [[$decoder getLayer] getName]]
            }
          } else {
            set width [expr { $rule ne "NULL" ? [$rule getWidth] : [$layer getWidth] }]
            set ratio [expr { double($width) / [$layer getMinWidth] }]
            if { $narrowest eq "" || $ratio < [lindex $narrowest 0] } { set narrowest [list $ratio [$layer getName] $width] }
          }
        }
        set previous $point
      }
    }
  }
  if { $segments == 0 } {
    lappend unrouted [$net getName]
  } elseif { $narrowest ne "" && [lindex $narrowest 0] < $width_factor } {
    lassign $narrowest ratio layer width
    lappend narrow [format "%s %.2f um on %s" [$net getName] [expr { double($width) / $dbu }] $layer]
  }
}
verdict [expr { [llength $upper_nets] > 0 && [llength $unrouted] == 0 }] \
  "[llength $upper_nets] clock nets above the leaf level are routed[expr { [llength $unrouted] ? ", [llength $unrouted] are not: [first_names $unrouted]" : "" }]"
verdict [expr { [llength $narrow] == 0 }] \
  "clock nets above the leaf level at [format %.0f $width_factor] times minimum width[expr { [llength $narrow] ? ", [llength $narrow] narrower: [first_names $narrow]" : "" }]"
verdict [expr { [llength $long_tapers] == 0 }] [format "tapers into pins at most %.2f um, longest %.2f um%s" $taper_limit \
  [expr { double($longest_taper) / $dbu }] [expr { [llength $long_tapers] ? ", [llength $long_tapers] longer: [first_names $long_tapers]" : "" }]]

# SCAN CHAIN BRANCHES
# In scan mode every register runs on clk_core, from a quadrant tap or from the port or SPI tree below
# its clock mux. A chain link from a flop on one of these branches into a flop on another must pass a
# lockup latch, and the latch must hang on the branch of the flop before it.
if { $mode eq "scan" } {
  set branch_nets [dict create]
  foreach net [$block getNets] {
    if { [regexp {^clock_tap_(south|north)_(west|east)$} [$net getName]] } { dict set branch_nets [$net getName] [$net getName] }
  }
  foreach { mux branch } {u_core.u_clkrst.u_port_clkmux.u_cell port u_core.u_clkrst.u_spi_clkmux.u_cell spi} {
    set inst [$block findInst $mux]
    if { $inst ne "NULL" } { dict set branch_nets [[[$inst findITerm X] getNet] getName] $branch }
  }
  verdict [expr { [dict size $branch_nets] == 6 }] "six clock branches found for scan mode: [dict values $branch_nets]"

  proc driver_iterm { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { return $iterm }
    }
    return NULL
  }
  # In test mode the clock muxes pass A1
  proc branch_of { iterm } {
    set net [$iterm getNet]
    while { ![dict exists $::branch_nets [$net getName]] } {
      set driver [driver_iterm $net]
      if { $driver eq "NULL" } { return "none" }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      switch -regexp -- $master {
        {^sg13g2_(buf|inv|dlygate)} { set input A }
        {^sg13g2_slgcp} { set input CLK }
        {^sg13g2_mux2} { set input A1 }
        default { return "none" }
      }
      set net [[$inst findITerm $input] getNet]
    }
    return [dict get $::branch_nets [$net getName]]
  }
  # What drives a scan input, through buffers, inverters and delay cells
  proc scan_source { iterm } {
    set net [$iterm getNet]
    while { 1 } {
      set driver [driver_iterm $net]
      if { $driver eq "NULL" } { return NULL }
      if { ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]] } { return [$driver getInst] }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  set links 0
  set crossings 0
  set unguarded {}
  set misplaced {}
  foreach inst [$block getInsts] {
    if { ![string match $scan_flop_pattern [[$inst getMaster] getName]] } { continue }
    set source [scan_source [$inst findITerm SCD]]
    if { $source eq "NULL" } { continue }
    set latch ""
    if { [[$source getMaster] getName] eq $lockup_latch } {
      set latch $source
      set source [scan_source [$latch findITerm D]]
    }
    if { $source eq "NULL" || ![string match $scan_flop_pattern [[$source getMaster] getName]] } { continue }
    incr links
    set from [branch_of [$source findITerm CLK]]
    set to [branch_of [$inst findITerm CLK]]
    if { $latch ne "" && [branch_of [$latch findITerm GATE_N]] ne $from } {
      lappend misplaced "[$latch getName] ([branch_of [$latch findITerm GATE_N]], after $from)"
    }
    if { $from eq $to } { continue }
    incr crossings
    if { $latch eq "" } { lappend unguarded "[$source getName] ($from) to [$inst getName] ($to)" }
  }
  puts "scan chain links: $links, between branches: $crossings"
  verdict [expr { $links > 0 && [llength $unguarded] == 0 }] \
    "every chain link between clock branches passes a lockup latch[expr { [llength $unguarded] ? ", [llength $unguarded] do not: [first_names $unguarded]" : "" }]"
  verdict [expr { [llength $misplaced] == 0 }] \
    "lockup latches on the branch of the flop before them[expr { [llength $misplaced] ? ", [llength $misplaced] are not: [first_names $misplaced]" : "" }]"
}

# VERDICT
if { $failures > 0 } {
  puts "clock tree, mode $mode, corner $corner: FAIL, $failures checks failed"
  exit 1
}
puts "clock tree, mode $mode, corner $corner: PASS"
