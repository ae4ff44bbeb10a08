# SHIFT PATHS FROM LOCKUP LATCHES, OUTSIDE SCAN MODE
# A lockup latch carries the shifted bit alone: its Q drives only the SCD pin of the next flop of its
# chain, which takes SCD only while the core's scan enable is high. In this mode test_mode_i is 0, so
# the qualifying gate holds every SCE pin at 0 and no lockup latch reaches a register's state. At the
# 9 ns period the timer pairs the latches' falling clk_core edge with clk_core, clk_port and spi_sck
# edges as little as 0.5 ns later, which no shift uses; scan mode times these paths at the scan clock.
# The scan-enable query proves the gate, and the layout check traces every SCE pin to its output.
set lockup_latches [get_cells -quiet scan_lockup_*]
if { [llength $lockup_latches] > 0 } {
  set_false_path -from $lockup_latches
}
