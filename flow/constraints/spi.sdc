# SPI INPUTS
# The master changes MOSI and CS_N up to 45 ns after the falling SCK edge, and the chip samples them on the
# rising one, so these delays count from the falling edge.
set spi_inputs [get_ports {spi_mosi_i spi_cs_n_i}]
set_input_delay -clock spi_sck -clock_fall -max 45 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0 $spi_inputs

# SPI OUTPUT
set_output_delay -clock spi_sck -max 45 [get_ports spi_miso_o]
set_output_delay -clock spi_sck -min 0 [get_ports spi_miso_o]

# REQUEST INTO THE CORE
# The request level crosses from spi_sck into clk_core through a two-flop synchronizer. The bound keeps its
# wire within one core period, and the hold check means nothing between unrelated clocks.
set spi_request [get_cells {u_core.u_spi.request$*}]
set core_request_sync [get_cells {u_core.u_spi.u_request_sync.stage1$*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $spi_request -to $core_request_sync
set_false_path -hold -from $spi_request -to $core_request_sync

# COMMAND AND WRITE DATA INTO THE CORE
# The core takes the command and write data only after it has seen the synchronized request, and both were
# shifted in before the request rose. The bound keeps them settled by then, so hold is not checked.
set spi_words [get_cells {u_core.u_spi.command* u_core.u_spi.write_data*}]
set core_access [get_cells {u_core.u_spi.reg_write$* u_core.u_spi.reg_addr* u_core.u_spi.reg_wdata*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $spi_words -to $core_access
set_false_path -hold -from $spi_words -to $core_access

# ACKNOWLEDGE INTO THE SPI DOMAIN
# The acknowledge level crosses back from clk_core into spi_sck through a two-flop synchronizer, bounded and
# without hold for the same reason as the request.
set core_ack [get_cells {u_core.u_spi.ack$*}]
set spi_ack_sync [get_cells {u_core.u_spi.u_ack_sync.stage1$*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_ack -to $spi_ack_sync
set_false_path -hold -from $core_ack -to $spi_ack_sync

# READ DATA INTO THE SPI DOMAIN
# Read data is held from before the acknowledge rises until the request falls, and the shift register loads
# it only with the synchronized acknowledge set. The bound keeps it settled by then, so hold is not checked.
set core_read_data [get_cells {u_core.u_spi.read_data*}]
set spi_shift [get_cells {u_core.u_spi.miso_shift*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_read_data -to $spi_shift
set_false_path -hold -from $core_read_data -to $spi_shift

