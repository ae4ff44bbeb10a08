# MODE
# Test mode low selects the port divider and spi_sck at the clock muxes and the synchronized resets
set_case_analysis 0 [get_ports test_mode_i]
# Scan enable low keeps every scan flop and clock gate on its functional input
set_case_analysis 0 [get_ports scan_en_i]

# CONSTRAINTS BY CLOCK AND INTERFACE
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir board.sdc]
source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir link.sdc]
source [file join $constraint_dir spi.sdc]
