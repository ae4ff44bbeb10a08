// Chip top of the yreka-sfr SpaceFibre routing switch: pad ring and core.

module yreka_sfr (
  output wire [7:0] link0_txd_o,
  output wire       link0_txk_o,
  input  wire [7:0] link0_rxd_i,
  input  wire       link0_rxk_i,
  output wire [7:0] link1_txd_o,
  output wire       link1_txk_o,
  input  wire [7:0] link1_rxd_i,
  input  wire       link1_rxk_i,
  output wire [7:0] link2_txd_o,
  output wire       link2_txk_o,
  input  wire [7:0] link2_rxd_i,
  input  wire       link2_rxk_i,
  output wire [7:0] link3_txd_o,
  output wire       link3_txk_o,
  input  wire [7:0] link3_rxd_i,
  input  wire       link3_rxk_i,
  input  wire       clk_core_i,
  output wire       clk_port_o,
  input  wire       rst_n_i,
  input  wire       spi_sck_i,
  input  wire       spi_cs_n_i,
  input  wire       spi_mosi_i,
  output wire       spi_miso_o,
  input  wire       test_mode_i,
  input  wire       scan_en_i
);

  // CORE SIDE OF THE PADS
  wire [31:0] rx_data;
  wire [3:0]  rx_k;
  wire [31:0] tx_data;
  wire [3:0]  tx_k;
  wire        clk_core;
  wire        clk_port_fwd;
  wire        rst_n;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        test_mode;
  wire        scan_en_pad;
  wire        scan_en;

  // CORE
  sfr_core u_core (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rx_data(rx_data),
    .rx_k(rx_k),
    .tx_data(tx_data),
    .tx_k(tx_k),
    .clk_port_fwd(clk_port_fwd),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // LINK 0 PADS
  (* keep *) sg13g2_IOPadOut30mA u_pad_link0_txd_0 (.pad(link0_txd_o[0]), .c2p(tx_data[0]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link0_txd_1 (.pad(link0_txd_o[1]), .c2p(tx_data[1]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link0_txd_2 (.pad(link0_txd_o[2]), .c2p(tx_data[2]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link0_txd_3 (.pad(link0_txd_o[3]), .c2p(tx_data[3]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link0_txd_4 (.pad(link0_txd_o[4]), .c2p(tx_data[4]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link0_txd_5 (.pad(link0_txd_o[5]), .c2p(tx_data[5]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link0_txd_6 (.pad(link0_txd_o[6]), .c2p(tx_data[6]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link0_txd_7 (.pad(link0_txd_o[7]), .c2p(tx_data[7]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link0_txk (.pad(link0_txk_o), .c2p(tx_k[0]));
  (* keep *) sg13g2_IOPadIn u_pad_link0_rxk (.pad(link0_rxk_i), .p2c(rx_k[0]));
  (* keep *) sg13g2_IOPadIn u_pad_link0_rxd_7 (.pad(link0_rxd_i[7]), .p2c(rx_data[7]));
  (* keep *) sg13g2_IOPadIn u_pad_link0_rxd_6 (.pad(link0_rxd_i[6]), .p2c(rx_data[6]));
  (* keep *) sg13g2_IOPadIn u_pad_link0_rxd_5 (.pad(link0_rxd_i[5]), .p2c(rx_data[5]));
  (* keep *) sg13g2_IOPadIn u_pad_link0_rxd_4 (.pad(link0_rxd_i[4]), .p2c(rx_data[4]));
  (* keep *) sg13g2_IOPadIn u_pad_link0_rxd_3 (.pad(link0_rxd_i[3]), .p2c(rx_data[3]));
  (* keep *) sg13g2_IOPadIn u_pad_link0_rxd_2 (.pad(link0_rxd_i[2]), .p2c(rx_data[2]));
  (* keep *) sg13g2_IOPadIn u_pad_link0_rxd_1 (.pad(link0_rxd_i[1]), .p2c(rx_data[1]));
  (* keep *) sg13g2_IOPadIn u_pad_link0_rxd_0 (.pad(link0_rxd_i[0]), .p2c(rx_data[0]));

  // LINK 1 PADS
  (* keep *) sg13g2_IOPadOut30mA u_pad_link1_txd_0 (.pad(link1_txd_o[0]), .c2p(tx_data[8]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link1_txd_1 (.pad(link1_txd_o[1]), .c2p(tx_data[9]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link1_txd_2 (.pad(link1_txd_o[2]), .c2p(tx_data[10]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link1_txd_3 (.pad(link1_txd_o[3]), .c2p(tx_data[11]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link1_txd_4 (.pad(link1_txd_o[4]), .c2p(tx_data[12]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link1_txd_5 (.pad(link1_txd_o[5]), .c2p(tx_data[13]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link1_txd_6 (.pad(link1_txd_o[6]), .c2p(tx_data[14]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link1_txd_7 (.pad(link1_txd_o[7]), .c2p(tx_data[15]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link1_txk (.pad(link1_txk_o), .c2p(tx_k[1]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_rxk (.pad(link1_rxk_i), .p2c(rx_k[1]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_rxd_7 (.pad(link1_rxd_i[7]), .p2c(rx_data[15]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_rxd_6 (.pad(link1_rxd_i[6]), .p2c(rx_data[14]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_rxd_5 (.pad(link1_rxd_i[5]), .p2c(rx_data[13]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_rxd_4 (.pad(link1_rxd_i[4]), .p2c(rx_data[12]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_rxd_3 (.pad(link1_rxd_i[3]), .p2c(rx_data[11]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_rxd_2 (.pad(link1_rxd_i[2]), .p2c(rx_data[10]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_rxd_1 (.pad(link1_rxd_i[1]), .p2c(rx_data[9]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_rxd_0 (.pad(link1_rxd_i[0]), .p2c(rx_data[8]));

  // LINK 2 PADS
  (* keep *) sg13g2_IOPadOut30mA u_pad_link2_txd_0 (.pad(link2_txd_o[0]), .c2p(tx_data[16]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link2_txd_1 (.pad(link2_txd_o[1]), .c2p(tx_data[17]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link2_txd_2 (.pad(link2_txd_o[2]), .c2p(tx_data[18]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link2_txd_3 (.pad(link2_txd_o[3]), .c2p(tx_data[19]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link2_txd_4 (.pad(link2_txd_o[4]), .c2p(tx_data[20]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link2_txd_5 (.pad(link2_txd_o[5]), .c2p(tx_data[21]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link2_txd_6 (.pad(link2_txd_o[6]), .c2p(tx_data[22]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link2_txd_7 (.pad(link2_txd_o[7]), .c2p(tx_data[23]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link2_txk (.pad(link2_txk_o), .c2p(tx_k[2]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_rxk (.pad(link2_rxk_i), .p2c(rx_k[2]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_rxd_7 (.pad(link2_rxd_i[7]), .p2c(rx_data[23]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_rxd_6 (.pad(link2_rxd_i[6]), .p2c(rx_data[22]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_rxd_5 (.pad(link2_rxd_i[5]), .p2c(rx_data[21]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_rxd_4 (.pad(link2_rxd_i[4]), .p2c(rx_data[20]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_rxd_3 (.pad(link2_rxd_i[3]), .p2c(rx_data[19]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_rxd_2 (.pad(link2_rxd_i[2]), .p2c(rx_data[18]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_rxd_1 (.pad(link2_rxd_i[1]), .p2c(rx_data[17]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_rxd_0 (.pad(link2_rxd_i[0]), .p2c(rx_data[16]));

  // LINK 3 PADS
  (* keep *) sg13g2_IOPadOut30mA u_pad_link3_txd_0 (.pad(link3_txd_o[0]), .c2p(tx_data[24]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link3_txd_1 (.pad(link3_txd_o[1]), .c2p(tx_data[25]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link3_txd_2 (.pad(link3_txd_o[2]), .c2p(tx_data[26]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link3_txd_3 (.pad(link3_txd_o[3]), .c2p(tx_data[27]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link3_txd_4 (.pad(link3_txd_o[4]), .c2p(tx_data[28]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link3_txd_5 (.pad(link3_txd_o[5]), .c2p(tx_data[29]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link3_txd_6 (.pad(link3_txd_o[6]), .c2p(tx_data[30]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link3_txd_7 (.pad(link3_txd_o[7]), .c2p(tx_data[31]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_link3_txk (.pad(link3_txk_o), .c2p(tx_k[3]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_rxk (.pad(link3_rxk_i), .p2c(rx_k[3]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_rxd_7 (.pad(link3_rxd_i[7]), .p2c(rx_data[31]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_rxd_6 (.pad(link3_rxd_i[6]), .p2c(rx_data[30]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_rxd_5 (.pad(link3_rxd_i[5]), .p2c(rx_data[29]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_rxd_4 (.pad(link3_rxd_i[4]), .p2c(rx_data[28]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_rxd_3 (.pad(link3_rxd_i[3]), .p2c(rx_data[27]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_rxd_2 (.pad(link3_rxd_i[2]), .p2c(rx_data[26]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_rxd_1 (.pad(link3_rxd_i[1]), .p2c(rx_data[25]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_rxd_0 (.pad(link3_rxd_i[0]), .p2c(rx_data[24]));

  // CLOCK, RESET, TEST AND SPI PADS
  (* keep *) sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core_i), .p2c(clk_core));
  (* keep *) sg13g2_IOPadOut30mA u_pad_clk_port (.pad(clk_port_o), .c2p(clk_port_fwd));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n_i), .p2c(rst_n));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode_i), .p2c(test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en_i), .p2c(scan_en_pad));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck_i), .p2c(spi_sck));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n_i), .p2c(spi_cs_n));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi_i), .p2c(spi_mosi));
  (* keep *) sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso_o), .c2p(spi_miso));

  // SCAN ENABLE QUALIFIER
  // A level or glitch on scan_en_i outside test mode would shift every chain, so the core sees it only
  // while test_mode_i is high.
  (* keep *) sg13g2_and2_1 u_scan_en_gate (.A(scan_en_pad), .B(test_mode), .X(scan_en));

  // SUPPLY PADS, NAMED BY SIDE AND POSITION
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e12 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n12 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n24 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w23 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s23 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e13 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n13 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w24 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s24 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n23 ();

endmodule
