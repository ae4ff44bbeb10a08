# SHIFT PATHS FROM LOCKUP LATCHES, OUTSIDE SCAN MODE
# A lockup latch carries the shifted bit alone: its Q drives only the SCD pin of the next flop of its
# chain, which takes SCD only while the core's scan enable is high. In this mode test_mode_i is 0, so
# the qualifying gate holds every SCE pin at 0 and no lockup latch reaches a register's state. The
# latch takes the clock of the branch before it, which outside scan mode may be spi_sck or clk_port
# while the next flop runs on clk_core, or the other way round. At the 9 ns period the timer pairs
# these edges as little as 0.5 ns apart, which no shift uses. These paths are bounded to one core
# period like the other crossings, without a hold check; scan mode times them at the scan clock.
set lockup_latches [get_cells -quiet scan_lockup_*]
if { [llength $lockup_latches] > 0 } {
  set_max_delay $crossing_bound -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}
