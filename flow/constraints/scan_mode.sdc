# MODE
# Test mode high puts clk_core on every flop through the clock muxes and takes the resets straight from
# rst_n_i. scan_en_i stays free so that both shift and capture are timed.
set_case_analysis 1 [get_ports test_mode_i]

# BOARD
source [file join [file dirname [info script]] board.sdc]

# SCAN CLOCK
create_clock -name clk_core -period 40 [get_ports clk_core_i]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# FORWARDED CLOCK PAD
# In test mode the port clock mux passes clk_core to clk_port_o. The pad is declared as a clock, as in
# functional mode, so that it is not read as an untimed data output. The tester does not sample it.
create_generated_clock -name clk_port_fwd -source [get_ports clk_core_i] -combinational [get_ports clk_port_o]

# TESTER PINS
# The chains enter on link*_rxd_i[3:0] and leave on link*_txd_o[3:0]. The tester drives and strobes every
# pin at 25% of the scan period from the clock pad.
set tester_inputs [get_ports {link*_rxd_i* link*_rxk_i spi_mosi_i spi_cs_n_i}]
set_input_delay -clock clk_core -max 10 $tester_inputs
set_input_delay -clock clk_core -min 0 $tester_inputs

set tester_outputs [get_ports {link*_txd_o* link*_txk_o spi_miso_o}]
set_output_delay -clock clk_core -max 10 $tester_outputs
set_output_delay -clock clk_core -min 0 $tester_outputs

# SCAN ENABLE
# The tester drives scan_en_i like its other pins, at 25% of the scan period
set_input_delay -clock clk_core -max 10 [get_ports scan_en_i]
set_input_delay -clock clk_core -min 0 [get_ports scan_en_i]
