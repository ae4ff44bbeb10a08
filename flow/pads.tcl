# PINOUT
# Each side lists its pads counter-clockwise: south from the west end, east from the south end,
# north from the east end and west from the north end.
proc link_pads { link direction } {
  if { $direction eq "transmit" } {
    set names {}
    for { set bit 0 } { $bit < 8 } { incr bit } { lappend names u_pad_link${link}_txd_$bit }
    return [concat $names u_pad_link${link}_txk]
  }
  set names u_pad_link${link}_rxk
  for { set bit 7 } { $bit >= 0 } { incr bit -1 } { lappend names u_pad_link${link}_rxd_$bit }
  return $names
}

set pad_sides [dict create]
dict set pad_sides south [concat u_pad_iovdd_s1 u_pad_vdd_s2 [link_pads 0 transmit] \
  u_pad_clk_core u_pad_clk_port [link_pads 0 receive] u_pad_vss_s23 u_pad_iovss_s24]
dict set pad_sides east [concat u_pad_rst_n u_pad_iovdd_e2 [link_pads 1 receive] \
  u_pad_vdd_e12 u_pad_vss_e13 [link_pads 1 transmit] u_pad_spi_miso u_pad_spi_mosi]
dict set pad_sides north [concat u_pad_spi_cs_n u_pad_spi_sck [link_pads 2 transmit] \
  u_pad_vdd_n12 u_pad_vss_n13 [link_pads 2 receive] u_pad_iovss_n23 u_pad_vdd_n24]
dict set pad_sides west [concat u_pad_vss_w1 u_pad_iovdd_w2 [link_pads 3 receive] \
  u_pad_test_mode u_pad_scan_en [link_pads 3 transmit] u_pad_vdd_w23 u_pad_vss_w24]

# Which link each side serves, for the port regions
set side_links {south 0 east 1 north 2 west 3}
