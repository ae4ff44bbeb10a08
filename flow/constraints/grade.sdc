# SPEED GRADE
# The figures that the 100 MHz part's period sets. Each mode file reads this file and then the mode's
# own constraints, which take their periods and bounds from here. Another grade keeps a file of this
# name with its own figures in a constraint folder of its own, beside mode files that read it.
set core_period 10          ;# clk_core in func and bist, ns; the port clock is half its rate
set crossing_bound 10       ;# crossings and asynchronous inputs: one core period
set link_output_max 8       ;# link outputs valid within 12 ns of the forwarded edge: 20 - 12
