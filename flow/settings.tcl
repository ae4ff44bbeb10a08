# COMMON
set top yreka_sfr
set site CoreSite
set signal_layers Metal2-Metal5
set supply_nets {VDD VSS}

# FLOORPLAN
set core_utilization 0.52
set placement_allowance 0.08            ;# buffers and resizing that placement adds to the cells
set keepout_size 300.0                  ;# north-east corner of the core
set io_offset 140.0                     ;# seal ring 70 um, then the 70 um bond pads
set bondpad bondpad_70x70
set bondpad_offset {5.0 -70.0}          ;# centred on the pad's outer edge
set core_margin 40.0                    ;# between the pads and the core, for the core ring
set supply_filler sg13g2_Filler400
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set spine_height 300.0
set column_width 160.0
set bank_pair_gap 1.8                   ;# NW.b1: the macros' NWell reaches their edges
set table_gap 160.0                     ;# from the routing table to the column
set macro_halo 20.0
set boundary_depth 60.0                 ;# port regions along the pads
set track_pitch {0.48 0.42}             ;# x and y on Metal1 to Metal5, on the cells' grid

# POWER GRID
set ring_width 10.0
set ring_spacing 5.0                    ;# wide TopMetal2 wires need 5 um
set ring_offset 6.0                       ;# over 5 um from the keep-out's TopMetal2 blockage, or the grid tool cuts the ring there
set strap_width 6.0
set strap_pitch 100.0
set trunk_gap 40.0                      ;# clear TopMetal1 for the clock trunk and each riser
set rail_width 0.44
set macro_stripe_width 4.0
set macro_stripe_pitch 40.0
set keepout_margin 10.0                 ;# from the keep-out to the nearest straps

# SCAN
set scan_chains 16
set scan_flop_map {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_flop_q_only_map {}           ;# twins without Q_N for flops whose Q_N drives nothing: none
set scan_flop_kept {sg13g2_sdfbbp_1}   ;# scan flops that the RTL instantiates, with their scan pins tied
set lockup_latch sg13g2_dllrq_1           ;# open while its clock is low
set lockup_tie sg13g2_tiehi

# PLACEMENT
set place_density 0.60
set place_timing_driven 1               ;# WNS -4.3 ns and 135% congestion without it
set place_seed 1
set signal_wire_layers {Metal2 Metal3}
set clock_wire_layers {Metal4 Metal5}
set layout_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbpq_*}

# DETAILED PLACEMENT
set max_displacement 100

# SPEED GRADE
# A grade other than the 100 MHz part overrides the settings above in a file of its own
if { [info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne "" } { source $::env(GRADE_SETTINGS) }
