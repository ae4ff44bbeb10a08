# FLOORPLAN
set max_utilization 0.52               ;# cells and macros over the core less the keep-out
set keepout_size 300.0                 ;# um, square, at the north-east corner of the core
set bank_macros {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist}
set table_macro RM_IHPSG13_1P_256x16_c2_bm_bist
set bank_count 4

# ROUTING
set signal_bottom_layer Metal1
set signal_top_layer Metal5
set clock_top_layer TopMetal1          ;# the core clock trunk only

# SCAN
set scan_chains 16
set scan_flop_pattern sg13g2_sdf*              ;# sdfrbp_N, Q-only sdfrbpq_N, and the RTL's own sdfbbp_1
set clock_gate_pattern sg13g2_slgcp_*

# PINOUT
# Pads of each side in counter-clockwise order: south from the west end, east from the south end,
# north from the east end and west from the north end. A link's transmit pads run txd 0 to 7 then
# txk, and its receive pads rxk then rxd 7 down to 0.
proc transmit_pads { link } {
  set names {}
  foreach bit {0 1 2 3 4 5 6 7} { lappend names u_pad_link${link}_txd_$bit }
  lappend names u_pad_link${link}_txk
  return $names
}

proc receive_pads { link } {
  set names [list u_pad_link${link}_rxk]
  foreach bit {7 6 5 4 3 2 1 0} { lappend names u_pad_link${link}_rxd_$bit }
  return $names
}

set pinout [dict create \
  south [concat u_pad_iovdd_s1 u_pad_vdd_s2 [transmit_pads 0] u_pad_clk_core u_pad_clk_port \
    [receive_pads 0] u_pad_vss_s23 u_pad_iovss_s24] \
  east [concat u_pad_rst_n u_pad_iovdd_e2 [receive_pads 1] u_pad_vdd_e12 u_pad_vss_e13 \
    [transmit_pads 1] u_pad_spi_miso u_pad_spi_mosi] \
  north [concat u_pad_spi_cs_n u_pad_spi_sck [transmit_pads 2] u_pad_vdd_n12 u_pad_vss_n13 \
    [receive_pads 2] u_pad_iovss_n23 u_pad_vdd_n24] \
  west [concat u_pad_vss_w1 u_pad_iovdd_w2 [receive_pads 3] u_pad_test_mode u_pad_scan_en \
    [transmit_pads 3] u_pad_vdd_w23 u_pad_vss_w24]]
