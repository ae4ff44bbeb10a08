# 100 MHZ LAYOUT WITH SPARE CELLS
# Read after flow/settings.tcl, which it overrides where this layout differs. Each flow script reads it
# through GRADE_SETTINGS, in whose place the 111 MHz grade names its own settings.

# FLOORPLAN
# The chip's fixed outline (die 2,721.60 um square), and with it the pad ring, the macro places and the
# grid, which the floorplan derives from the core
set fixed_core_size 1995.84               ;# um

# SCAN
# As in the 111 MHz grade, a flop whose Q_N drives nothing becomes the Q-only scan flop, 1.44 um
# narrower than sg13g2_sdfrbp_1
set scan_flop_q_only_map {sg13g2_dfrbp_1 sg13g2_sdfrbpq_1}

# SPARE CLUSTERS
# One cluster stands at each point of a square grid over the core, or at the nearest free place
# within spare_reach of it, outside the macro halos, the keep-out and the port regions. Its cells fill
# spare_lines rows side by side and are fixed in place. Every gate input and the flops' D pins are
# tied low, at most spare_tie_loads to a tie cell, and the flops' RESET_B pins tied high.
set spare_pitch 250.0                     ;# um between cluster centres
set spare_reach 80.0                      ;# um a cluster may move off its grid point
set spare_lines 4
set spare_gates {
  nand2 sg13g2_nand2_1 4
  nor2 sg13g2_nor2_1 4
  nand3 sg13g2_nand3_1 2
  nor3 sg13g2_nor3_1 2
  inv sg13g2_inv_1 2
  buf sg13g2_buf_4 2
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
}
set spare_diode sg13g2_antennanp
set spare_diodes 4
set spare_flop sg13g2_sdfrbp_1
set spare_flops 2
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_loads 8                     ;# the kit's fanout limit

# RESET AND SCAN-ENABLE TREES
# The scan enable and each reset with more loads than the fanout limit reach them through a tree
# of buffers built by place, level by level. Its nets and buffers are don't-touch, so that timing
# repair leaves them as built and puts any hold delay ahead of the root.
set tree_fanout 8
set tree_leaf_cell sg13g2_buf_2           ;# drives up to eight pins in a few tens of microns
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# two, three and more levels above the pins
set tree_root_cell sg13g2_buf_16          ;# beside the driving gate

# CLOCK TREE
# As in the 111 MHz grade: no leaf net reaches round a macro pair, and read capture registers stand
# beside their DOUT pins (the grade's procedures). The SPI clock's test-mode balance of the grade is
# left out, since the 100 MHz part meets its skew without it.
source [file join [file dirname [info script]] .. grade_111mhz clock_groups.tcl]
rename clock_spi_test_balance {}
set clock_leaf_span 150.0                 ;# um
set clock_tree_options [list -sink_clustering_max_diameter $clock_leaf_span]
set capture_distance 45.0                 ;# um

# TIMING REPAIR
# Setup is repaired to 0.2 ns in hand, so that sign-off's extraction and a later metal-only change
# find the margin that release 1.2's layout had
set setup_margin 0.2

# GLOBAL ROUTE
# The grade's antenna margin: the router reads the cumulative ratios at the macro pins lower than
# sign-off does
set antenna_margin 30

# DETAILED ROUTE
set clock_gate_padding 2
set taper_rounds 4
