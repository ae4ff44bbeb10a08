# LINK INPUTS
set link_inputs [get_ports {link*_rxd_i* link*_rxk_i}]
set_input_delay -clock clk_port_fwd -max 10 $link_inputs
set_input_delay -clock clk_port_fwd -min 2 $link_inputs

# LINK OUTPUTS
# The maximum output delay, the port period less 12 ns, keeps each N-char valid within 12 ns of the
# forwarded edge.
# The minimum of 0 makes every output change after that edge.
set link_outputs [get_ports {link*_txd_o* link*_txk_o}]
set_output_delay -clock clk_port_fwd -max $link_output_max $link_outputs
set_output_delay -clock clk_port_fwd -min 0 $link_outputs

# SCAN INPUTS ON LINK PADS
# The first flop of each scan chain takes its SCD from a link input pad. Scan enable is held at 0
# in this mode, so SCD cannot reach Q, and the shift path is timed in the scan mode instead.
set scan_heads [get_pins -quiet */SCD]
if { [llength $scan_heads] > 0 } {
  set_false_path -from $link_inputs -to $scan_heads
}
