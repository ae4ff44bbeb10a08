--- a/rtl/yreka_sfr.v
+++ b/rtl/yreka_sfr.v
@@ -41,6 +41,7 @@
   wire        spi_mosi;
   wire        spi_miso;
   wire        test_mode;
+  wire        scan_en_pad;
   wire        scan_en;
 
   // CORE
@@ -145,12 +146,17 @@
   (* keep *) sg13g2_IOPadOut30mA u_pad_clk_port (.pad(clk_port_o), .c2p(clk_port_fwd));
   (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n_i), .p2c(rst_n));
   (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode_i), .p2c(test_mode));
-  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en_i), .p2c(scan_en));
+  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en_i), .p2c(scan_en_pad));
   (* keep *) sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck_i), .p2c(spi_sck));
   (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n_i), .p2c(spi_cs_n));
   (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi_i), .p2c(spi_mosi));
   (* keep *) sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso_o), .c2p(spi_miso));
 
+  // SCAN ENABLE QUALIFIER
+  // A level or glitch on scan_en_i outside test mode would shift every chain, so the core sees it only
+  // while test_mode_i is high.
+  (* keep *) sg13g2_and2_1 u_scan_en_gate (.A(scan_en_pad), .B(test_mode), .X(scan_en));
+
   // SUPPLY PADS, NAMED BY SIDE AND POSITION
   (* keep *) sg13g2_IOPadVdd u_pad_vdd_s2 ();
   (* keep *) sg13g2_IOPadVdd u_pad_vdd_e12 ();
