# CLOCK TREE
set clock_trunk_cell sg13g2_buf_16       ;# root, spine drivers and quadrant taps
set clock_port_cell sg13g2_buf_8          ;# root of the port clock tree beside its mux
set clock_gate_cell sg13g2_buf_2          ;# a group of eight registers behind a clock gate
set clock_gate_strong_cell sg13g2_buf_4
set clock_gate_slew 0.15                  ;# ns at the slow corner, before routing
set clock_gate_master sg13g2_slgcp_1
set clock_gate_padding 1                  ;# free sites each side before routing, for the double-width GCLK wire
set strap_pin_clearance 2.0               ;# um from a TopMetal1 strap's edge to a clock gate's clock pins
set clock_delay_cell sg13g2_dlygate4sd1_1
set clock_delay_step 0.2                  ;# about the delay cell's own at the slow corner
set clock_trim_cell sg13g2_buf_2
set clock_tap_tolerance 0.08              ;# half the trim buffer, between the quadrants' mean arrivals
set clock_trunk_layer TopMetal1
set clock_branch_layer Metal5
set clock_ndr clock_double
set clock_cluster_size 8                  ;# the kit's fanout limit binds clock nets too
set clock_tree_skew 0.15                  ;# a quarter of the skew limit, the rest is left for quadrants and routing
set clock_tree_options {}                 ;# further options of the tree builder: none
set clock_insertion_limit 3.5
set clock_skew_limit 0.6
set clock_leaf_ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_slew 0.18                  ;# ns at a macro clock pin, under the grade's 0.2 ns
set port_clock_spread 0.5                 ;# boundary registers about their mean arrival

# TIMING REPAIR
set setup_margin 0.05
set hold_margin 0.03
set routed_hold_margin 0.05
set macro_hold_uncertainty 0.12           ;# 0.07 more than the constraints' at the macro clock pins
set slew_margin 10                        ;# percent under the Liberty limit, which sign-off extraction reaches at the macro data inputs
set repair_max_utilization 70

# Hold into the macros keeps the 0.1 ns margin of the earlier layouts, and the registers take 0.03 ns.
# The difference is given as hold uncertainty on the macros' clock pins, in both modes, so that hold
# repair spends it at the macro inputs alone. It is a flow setting only, and sign-off times the
# constraints as written.
proc guard_macro_hold {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [string match *CLK $pin] } { lappend pins [get_pins [$inst getName]/$pin] }
    }
  }
  foreach mode {scan func} {
    set_mode $mode
    set_clock_uncertainty -hold $::macro_hold_uncertainty $pins
  }
  puts "macro hold uncertainty $::macro_hold_uncertainty ns on [llength $pins] clock pins"
}

# GLOBAL ROUTE
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set clock_route_layers Metal2-TopMetal1
set antenna_diode sg13g2_antennanp
set antenna_margin 10                     ;# percent below the LEF's ratios
# Sign-off counts about 160 of the 200 allowed in Metal2 at some inputs of the 1024x16 macros, where the
# router's antenna check counts almost none, so a net that reaches such a pin on Metal4 can pass the
# flow and fail sign-off (L13: 228 at this pin). Each pin listed gets a diode beside it after routing.
set antenna_macro_pins {u_core.u_buffer.u_bank2.u_ram_hi.u_sram/A_ADDR[2]}

# DETAILED ROUTE
# Decap cells placed after routing break the kit's M1.b rule against the wires above them, so they go
# in before detailed routing and only plain fill comes and goes after it.
set taper_rounds 2                         ;# reroutes of clock nets with a default-width stretch
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 3                         ;# gaps out of every four that keep their decap
set decap_clock_clearance 5.0             ;# um beside clock tree cells
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_seed 1

# Repairs on the routed design make room by taking out the fill cells alone, since remove_fillers
# would take the decaps too.
proc remove_fill_cells {} {
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] in $::filler_cells } { odb::dbInst_destroy $inst }
  }
}

# FINISH
# The extraction puts about 1.6 pF on each bond pad's net, at the pad cell's pin, where sign-off's
# extraction annotates nothing. Timed with it, the link inputs arrive 2 to 5 ns late at the slow
# corner, and setup repair then takes out the hold cells that scan mode needs on them. Repairs and
# reports read the corner parasitics without the nets of the top's ports, and the SPEF files that
# are written keep them.
proc read_core_spef { file corners } {
  set source [open $file]
  set kept [open $file.core w]
  set block_lines {}
  set in_net 0
  set port_net 0
  while { [gets $source line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set in_net 1
      set port_net 0
      set block_lines [list $line]
      continue
    }
    if { !$in_net } {
      puts $kept $line
      continue
    }
    lappend block_lines $line
    if { [string match {\*P *} $line] } { set port_net 1 }
    if { $line eq "*END" } {
      if { !$port_net } { puts $kept [join $block_lines \n] }
      set in_net 0
    }
  }
  close $source
  close $kept
  foreach corner $corners { read_spef -corner $corner $file.core }
}

set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88}   ;# spread of the kit's max and min rule sets about nominal

# SPEED GRADE
# A grade other than the 100 MHz part overrides the settings above in a file of its own
if { [info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne "" } { source $::env(GRADE_SETTINGS) }
