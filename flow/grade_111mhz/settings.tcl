# 111 MHZ GRADE
# Read after the settings of the 100 MHz part, which it overrides where the grade differs. Each flow
# script reads it through GRADE_SETTINGS, so none of these reaches release 1.1's layout.

# FLOORPLAN
# The grade keeps release 1.1's outline (die 2,721.60 um square) and with it the pad ring and the macro
# places, which the floorplan derives from the core
set fixed_core_size 1995.84               ;# um

# SUPPLY GRID
# Release 1.1's grid, with companion straps (pdn.tcl) over the logic column east of banks 1 and 3.
# On L7 a VDD rail there (y 1,432.62 um, between the bank rows) carried 90 uA through a flop's
# 0.26 um pin, 98% of the EM budget at the peak workload; no other Metal1 segment of either net
# passed 80%. The rails of that column meet a strap of their net every 100 um, and the companions
# cut that to 40 and 60 um. At 8 um between the centres the grid tool drew none of them. Taken up
# to the core's east edge (L8), VSS rose to 92% on a rail just east of the last VSS companion, on
# its way to the VSS ring, so the range ends before the strap pair nearest the ring (L9: VDD 71%,
# VSS 83%).
set strap_companions {{1900.0 2280.0}}    ;# um, x ranges
set strap_companion_offset 10.0           ;# um between the centres: 4 um between 6 um straps

# The east VSS pad lands on the ring at y 1,406 to 1,419 um, where the grid tool ends the VSS
# TopMetal2 straps from y 1,295.72 to 1,595.72 um on the last TopMetal1 strap (x 2,335.8 um), 26 um
# short of the ring. The Metal1 rails of the east edge then carried 8.6 mA between the ring and the
# mesh, and one at y 1,406.16 um 91 uA through a 0.28 um pin, 92% of the EM budget. A TopMetal2
# bridge from that landing to the strap took VSS to 73% (E1), and to 80% with the grade's wide clock
# nets on Metal3 to Metal5 (L12), whose worst piece lies 60 um north-west of the landing.
set landing_bridges {{VSS east 1412.655}} ;# net, ring side, y within the landing (um)

# SCAN
# A flop whose Q_N drives nothing becomes the Q-only scan flop, 1.44 um narrower than sg13g2_sdfrbp_1
# (63.5 against 68.9 um2). Synthesis still maps to flops with Q_N, whose Q-only kin have no scan twin
# with the same pins, so the choice is made here, where the scan twin is picked. The grade's sign-off
# LVS and gate simulations of the synthesized and routed netlists are the trial of the cell.
set scan_flop_q_only_map {sg13g2_dfrbp_1 sg13g2_sdfrbpq_1}

# CLOCK TREE
# Leaf nets whose sinks lie on more than one side of a macro pair are parted once the tree is built
# (clock_groups.tcl). The tree builder's clusters span at most clock_leaf_span, so that a leaf seldom
# reaches that far.
source [file join [file dirname [info script]] clock_groups.tcl]
set clock_leaf_span 150.0                 ;# um
set clock_tree_options [list -sink_clustering_max_diameter $clock_leaf_span]

# READ CAPTURE
# Registers that take a macro's DOUT pins stand beside them: one further than this moves beside its
# pin before legalization (clock_groups.tcl). The bank macros' halo is 20 um.
set capture_distance 45.0                 ;# um

# GLOBAL ROUTE
# Clock nets above the leaves keep off Metal2. There the access vias of the pins below left no room for
# a double-width wire, and the router ran stretches of up to 41 um at default width down the port
# tree's west branch through four reroutes (L10).
set clock_wide_layers Metal3-Metal5
# The router's antenna check read the cumulative Metal4 ratio of a bank's BIST address net at 177
# where sign-off's reads 247 (limit 200): it counts less of the lower metals at the macro pins. The
# grade repairs from 30% below the LEF's ratios.
set antenna_margin 30
set antenna_macro_pins {}

# DETAILED ROUTE
# The grade's tree puts more of its buffers among the clock gates, and with one free site beside each
# gate a buffer's double-width output kept a 3.9 um default-width stretch past the gate in the next
# row through eight reroutes with new seeds; two free sites cleared it
set clock_gate_padding 2
set taper_rounds 4
