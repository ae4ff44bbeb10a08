# SPEED GRADE
# The figures that the 111 MHz grade's period sets, for the mode files of the 100 MHz part's
# constraint folder. The board's port budgets do not scale with the clock: only the output delay,
# the port period less 12 ns, follows the 18 ns port period.
set core_period 9           ;# clk_core in func and bist, ns; the port clock is half its rate
set crossing_bound 9        ;# crossings and asynchronous inputs: one core period
set link_output_max 6       ;# link outputs valid within 12 ns of the forwarded edge: 18 - 12
