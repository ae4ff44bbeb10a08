# INPUTS
foreach name {DEF LEFS LIBS SDC SPEF SDF STANDIN_SDF SCAN_ENABLE_SV CORNER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL  the environment gives no $name"
    exit 2
  }
}
foreach name [concat $::env(DEF) $::env(LEFS) $::env(LIBS) $::env(SDC) $::env(SPEF)] {
  if { ![file readable $name] } {
    puts "FAIL  cannot read $name"
    exit 2
  }
}
set corner $::env(CORNER)
set macro_count 9                       ;# the March test runs on every macro
puts "SDF of $::env(DEF), corner $corner, constraints $::env(SDC), parasitics $::env(SPEF)"

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
set block [ord::get_db_block]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The timer leaves the reset arcs of the flops out by default, and the SDF would give them no delay
set sta_preset_clear_arcs_enabled 1

# PARASITICS
# Unloaded outputs (Q_N left open) and the pad ring's nets from the ports to the pads carry no
# extracted wire, as in sign-off. Every other driver must have parasitics on all its loads.
read_spef $::env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unloaded 0
set pad_ring 0
set missing {}
set partial {}
set section ""
foreach line [split $report "\n"] {
  if { [regexp {^Found \d+ (partially )?unannotated} $line -> section] } { continue }
  if { ![regexp {^ (\S.*)$} $line -> name] } { continue }
  if { $section ne "" } {
    lappend partial $name
    continue
  }
  set slash [string last / $name]
  if { $slash < 0 } {
    incr pad_ring
    continue
  }
  set net "NULL"
  set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
  if { $inst ne "NULL" } {
    set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
    if { $iterm ne "NULL" } { set net [$iterm getNet] }
  }
  if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    incr unloaded
  } elseif { [llength [$net getBTerms]] > 0 } {
    incr pad_ring
  } else {
    lappend missing $name
  }
}
puts "parasitics: drivers without them: $unloaded unloaded, $pad_ring on the pad ring, [llength $missing] others;\
  [llength $partial] drivers with loads outside them"
foreach pin [lrange [concat $missing $partial] 0 9] { puts "      $pin" }

# SDF
write_sdf -divider / -digits 4 -no_timestamp $::env(SDF)
puts "SDF written to $::env(SDF)"

# SCAN DATA SETUP CHECKS
# The kit's Liberty applies a scan flop's SCD setup check only while SCE is high (when "(!CLK *
# RESET_B * SCE)"), and its SCD hold check always. The timer writes both without a condition, and
# the kit's model checks SCD whatever SCE holds, so a scan path from another clock (a lockup latch
# on clk_core into an SPI flop) reported setup misses on an SCD that the flop did not select. The
# bench holds scan_en_i low. The SCD setup checks of the flops whose SCE that scan enable drives
# through buffers, delay cells and an even number of inverters alone leave the SDF, and the model
# keeps its zero window for them; the scan enable's own pin is handed to the simulation
# (SCAN_ENABLE_SV), which fails the run if it is ever anything but 0 after the first reset release.
# SCD hold checks, and SCD setup checks of any other flop, stay.
set conditioned {}
foreach lib $::env(LIBS) {
  set stream [open $lib]
  set cell ""
  set pin ""
  set setup 0
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell] } {
      set pin ""
    } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } {
    } elseif { [regexp {^\s*timing\s*\(\s*\)} $line] } {
      set setup 0
    } elseif { $pin eq "SCD" && [regexp {timing_type\s*:\s*"?setup_rising"?} $line] } {
      set setup 1
    } elseif { $pin eq "SCD" && $setup && [regexp {when\s*:\s*"([^"]*)"} $line -> when] } {
      if { [regexp {(^|[^!A-Za-z_])SCE([^A-Za-z_]|$)} $when] && [lsearch -exact $conditioned $cell] < 0 } {
        lappend conditioned $cell
      }
    }
  }
  close $stream
}
set source_inst [$block findInst u_scan_en_gate]
set source_pin X
if { $source_inst eq "NULL" } {
  set source_inst [$block findInst u_pad_scan_en]
  set source_pin p2c
}
if { $source_inst eq "NULL" || [set source [$source_inst findITerm $source_pin]] eq "NULL" || [$source getNet] eq "NULL" } {
  puts "FAIL  no scan enable gate or pad output in $::env(DEF)"
  exit 2
}
set held [dict create]
set inverted 0
set queue [list [list [$source getNet] 0]]
set visited [dict create]
set stages 0
while { [llength $queue] > 0 } {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  if { [dict exists $visited [$net getName]] } { continue }
  dict set visited [$net getName] $parity
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set invert -1
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } { set invert 0 }
    if { [string match sg13g2_inv_* $master] } { set invert 1 }
    if { $invert >= 0 } {
      incr stages
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [list [$output getNet] [expr { $parity ^ $invert }]]
        }
      }
    } elseif { [[$iterm getMTerm] getName] eq "SCE" && [lsearch -exact $conditioned $master] >= 0 } {
      if { $parity } {
        incr inverted
      } else {
        dict set held [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
}
set source_name "[$source_inst getName]/$source_pin"
set stream [open $::env(SDF)]
set edited [open $::env(SDF).held w]
set cell_type ""
set instance ""
set removed 0
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell_type] } {
  } elseif { [regexp {^\s*\(INSTANCE ?(.*)\)$} $line -> instance] } {
  } elseif { [regexp {^\s*\(SETUP \((posedge|negedge) SCD\) } $line] \
      && [dict exists $held [string map {\\ {}} $instance]] } {
    incr removed
    continue
  }
  puts $edited $line
}
close $stream
close $edited
file rename -force $::env(SDF).held $::env(SDF)
puts "scan data: [llength $conditioned] scan flop cells condition SCD setup on SCE; $source_name holds the SCE of\
  [dict size $held] of them low through $stages buffers, delay cells and inverters ($inverted reached inverted); $removed SCD setup checks taken out of the SDF"
if { $removed != 2 * [dict size $held] } {
  puts "FAIL  $removed SCD setup checks found in the SDF for [dict size $held] flops, not two for each"
  exit 1
}
set sv [open $::env(SCAN_ENABLE_SV) w]
puts $sv "// Generated by checks/bist_timed_sdf.tcl from $::env(DEF): the scan enable whose flops' SCD setup"
puts $sv "// checks left the SDF must stay 0 from the first reset release on."
puts $sv "module bist_scan_enable;"
puts $sv "  int changes = 0;"
puts $sv "  bit failed = 1'b0;"
puts $sv "  always @(yreka_sfr_tb.dut.[string map {/ .} $source_name] or bist_timed_sdf.released)"
puts $sv "    if (bist_timed_sdf.released) begin"
puts $sv "      changes++;"
puts $sv "      if (yreka_sfr_tb.dut.[string map {/ .} $source_name] !== 1'b0) begin"
puts $sv "        failed = 1'b1;"
puts $sv "        \$error(\"scan enable $source_name is %b at %0.3f ns\", yreka_sfr_tb.dut.[string map {/ .} $source_name], \$realtime);"
puts $sv "      end"
puts $sv "    end"
puts $sv "  final"
puts $sv "    \$display(\"scan enable $source_name after the first reset release: %0d events, %s\", changes, failed ? \"FAIL\" : \"PASS\");"
puts $sv "endmodule"
close $sv

# ENTRIES WITHOUT A PLACE IN THE SIMULATED NETLIST
# The antenna diodes are not in the simulated netlist and the bond pads have no timing there, so the
# wire delays to their pins find no load. The macros' checks carry a condition on both edges, while
# the model conditions the clock edge alone, so none of them matches. Their count is what the
# simulator must report as not applied.
proc unescape { name } {
  return [string map {\\ {}} $name]
}
set diode_loads 0
set bond_loads 0
set macro_checks {}
set cell_type ""
set instance ""
set sdf [open $::env(SDF)]
while { [gets $sdf line] >= 0 } {
  if { [regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell_type] } { continue }
  if { [regexp {^\s*\(INSTANCE ?(.*)\)$} $line -> instance] } { continue }
  if { $cell_type eq [$block getName] && [regexp {^\s*\(INTERCONNECT \S+ (\S+)/\S+ } $line -> load] } {
    set inst [$block findInst [unescape $load]]
    if { $inst eq "NULL" } { continue }
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_antenna* $master] } { incr diode_loads }
    if { [string match bondpad* $master] } { incr bond_loads }
  } elseif { [string match RM_IHPSG13_* $cell_type] \
      && [regexp {^\s*\((SETUP|HOLD) \(COND \S+ (\([^()]+\))\) \(COND \S+ (\([^()]+\))\) (\([^()]+\))\)$} $line -> check data reference value] } {
    dict lappend macro_checks "$cell_type $instance" "    ($check $data $reference $value)"
  }
}
close $sdf
set macro_check_count [llength [concat {*}[dict values $macro_checks]]]
puts "antenna diode loads: $diode_loads, bond pad loads: $bond_loads, macro checks conditioned on both edges: $macro_check_count"
puts "SDF entries left unapplied: [expr { $diode_loads + $bond_loads + $macro_check_count }]"

# STAND-INS FOR THE MACROS
# The macros' checks go again without their conditions, so that the model's own condition on the
# clock edge selects them. For A_BM and A_BIST_BM that condition is a write alone, where the Liberty
# checks reads too. The macros' Liberty has no arc from A_BIST_CLK to A_DOUT, so reads by the
# BIST would keep the model's fixed 1 ns: the same macro's A_CLK read delay stands in, because both
# ports read through one array and one output latch.
set standin [open $::env(STANDIN_SDF) w]
puts $standin "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"[$block getName]\")\n (DIVIDER /)\n (TIMESCALE 1ns)"
set macros 0
set read_arcs 0
foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
  incr macros
  set type [get_property $macro ref_name]
  set name [string map {. \\. [ \\[ ] \\] $ \\$} [get_full_name $macro]]
  puts $standin " (CELL\n  (CELLTYPE \"$type\")\n  (INSTANCE $name)\n  (DELAY\n   (ABSOLUTE"
  set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
  foreach edge [get_timing_edges -from $clock_pin] {
    set output [get_property [get_property $edge to_pin] lib_pin_name]
    if { ![string match A_DOUT* $output] } { continue }
    incr read_arcs
    puts $standin [format "    (IOPATH (posedge A_BIST_CLK) %s (%.4f::%.4f) (%.4f::%.4f))" $output \
      [get_property $edge delay_min_rise] [get_property $edge delay_max_rise] \
      [get_property $edge delay_min_fall] [get_property $edge delay_max_fall]]
  }
  puts $standin "   )\n  )"
  if { [dict exists $macro_checks "$type $name"] } {
    puts $standin "  (TIMINGCHECK\n[join [dict get $macro_checks "$type $name"] "\n"]\n  )"
  }
  puts $standin " )"
}
puts $standin ")"
close $standin
puts "macro stand-ins in $::env(STANDIN_SDF): $read_arcs A_BIST_CLK read delays of $macros macros, $macro_check_count checks"

# VERDICT
if { [llength $missing] + [llength $partial] > 0 || $macros != $macro_count } {
  puts "FAIL  SDF of corner $corner: [llength $missing] drivers without parasitics and [llength $partial] with\
    loads outside them, $macros macros"
  exit 1
}
puts "PASS  SDF of corner $corner"
