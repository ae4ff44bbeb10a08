# 111 MHZ GRADE
# Read after the settings of the 100 MHz part, which it overrides where the grade differs. Each flow
# script reads it through GRADE_SETTINGS, so none of these reaches release 1.1's layout.

# SCAN
# A flop whose Q_N drives nothing becomes the Q-only scan flop, 1.44 um narrower than sg13g2_sdfrbp_1
# (63.5 against 68.9 um2). Synthesis still maps to flops with Q_N, whose Q-only kin have no scan twin
# with the same pins, so the choice is made here, where the scan twin is picked. The grade's sign-off
# LVS and gate simulations of the synthesized and routed netlists are the trial of the cell.
set scan_flop_q_only_map {sg13g2_dfrbp_1 sg13g2_sdfrbpq_1}

# CLOCK TREE
# Each macro's clock pins and the clock gate of its capture flops, and the other sinks of each quadrant
# by zones that no macro pair crosses, get trees of their own below the quadrant's tap
# (clock_groups.tcl).
source [file join [file dirname [info script]] clock_groups.tcl]
set clock_group_cell sg13g2_buf_8
proc clock_tree_groups { tap_nets } { return [grade_clock_groups $tap_nets] }
