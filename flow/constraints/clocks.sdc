# CORE CLOCK
create_clock -name clk_core -period $core_period [get_ports clk_core_i]

# PORT CLOCK
# Generated on the clock mux output rather than on the divider flop: the tree builder fails on a clock
# defined at a divider's own output. The mux passes the divider while test_mode_i is low.
set port_clock_mux [get_cells u_core.u_clkrst.u_port_clkmux.u_cell]
set port_clock_pin [get_pins -of_objects $port_clock_mux -filter "direction == output"]
create_generated_clock -name clk_port -source [get_ports clk_core_i] -divide_by 2 $port_clock_pin

# FORWARDED PORT CLOCK
# The link budgets count from this copy of clk_port at its pad, where the board sees it
create_generated_clock -name clk_port_fwd -source $port_clock_pin -master_clock clk_port -combinational [get_ports clk_port_o]

# SPI CLOCK
create_clock -name spi_sck -period 100 [get_ports spi_sck_i]

# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
