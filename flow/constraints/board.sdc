# BOARD DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# The kit's Liberty counts capacitance in pF, so this is the 10 pF board load
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_fanout 8 [current_design]

# RESET
# rst_n_i comes from the board at any time. Each domain releases it through its own synchronizer, or takes it
# straight in test mode while the tester holds the clock, so its paths are bounded to one core period and
# carry no hold or removal check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n_i]
set_false_path -hold -from [get_ports rst_n_i]
