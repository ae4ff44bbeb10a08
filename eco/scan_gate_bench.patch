--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -1805,3 +1805,129 @@
     start_streams(100);
     sb_wait_quiet(20000, "bist: traffic after a reset in BIST");
   endtask
+
+  // SCAN ENABLE IN FUNCTIONAL USE
+  // One traffic plan runs twice with test_mode_i at 0, first as a reference and then with scan_en_i raised
+  // twice inside it. The reference registers must read as a clean pass leaves them, and the pulsed pass
+  // must leave every register read the same. No reset goes between the passes, because a clean pass adds
+  // to no counter, and TABLE_ECC is compared between passes only: the scrubber counts the entries left
+  // unwritten since power-up.
+  localparam int SCAN_PACKETS = 60;     // per port and pass
+
+  int        scan_target [4][SCAN_PACKETS];
+  int        scan_length [4][SCAN_PACKETS];
+  bit        scan_reference;
+  int        scan_index;
+  bit [15:0] scan_value [$];
+
+  // Raised at a random phase of the core clock and held for whole periods, so that it spans exactly
+  // that many rising edges
+  task automatic scan_enable_high(input int cycles);
+    @(posedge clk_core);
+    #(period_ns * (100 + $urandom_range(800, 0)) / 1000.0);
+    $display("scan_pulse: scan_en_i high for %0d core cycles from %0.3f ns, core cycle %0d", cycles, $realtime, core_cycle);
+    scan_en = 1'b1;
+    #(cycles * period_ns);
+    scan_en = 1'b0;
+  endtask
+
+  task automatic scan_read(input bit [6:0] address, input string name, input bit predicted, input bit [15:0] expected);
+    bit [15:0] data;
+    reg_read(address, data);
+    if (scan_reference) begin
+      if (predicted && data != expected)
+        fail($sformatf("scan_pulse: %s reads %04h after the reference pass, expected %04h", name, data, expected));
+      scan_value.push_back(data);
+    end else if (data != scan_value[scan_index])
+      fail($sformatf("scan_pulse: %s reads %04h after the pulsed pass, %04h after the reference pass", name, data,
+                     scan_value[scan_index]));
+    scan_index++;
+  endtask
+
+  task automatic scan_registers();
+    int up;
+    scan_index = 0;
+    up = 0;
+    for (int p = 0; p < 4; p++)
+      if (port_link[p])
+        up |= 1 << p;
+
+    // chip registers
+    scan_read(REG_STATUS, "STATUS", 1, 16'h1600 | 16'(in_service << 4) | 16'(up));
+    scan_read(REG_CONTROL, "CONTROL", 1, 16'(in_service));
+    scan_read(REG_BIST_STATUS, "BIST_STATUS", 1, 16'h0000);
+    scan_read(REG_BIST_DROPS, "BIST_DROPS", 1, 16'h0000);
+    scan_read(REG_BUFFER_ECC, "BUFFER_ECC", 1, 16'h0000);
+    scan_read(REG_TABLE_ECC, "TABLE_ECC", 0, 16'h0000);
+
+    // the entries in use, ending on the address that routes_single left
+    scan_read(REG_TABLE_ADDR, "TABLE_ADDR", 1, 16'(DST_PORT + 3));
+    for (int q = 0; q < 4; q++) begin
+      reg_write(REG_TABLE_ADDR, 16'(DST_PORT + q));
+      scan_read(REG_TABLE_DATA, $sformatf("TABLE_DATA of entry %02h", DST_PORT + q), 1, 16'(1 << q));
+    end
+
+    // port registers
+    for (int p = 0; p < 4; p++) begin
+      scan_read(port_reg(p, PORT_STATUS), $sformatf("PORT_STATUS of port %0d", p), 1, 16'h0003);
+      scan_read(port_reg(p, PORT_ERRORS), $sformatf("ERRORS of port %0d", p), 1, 16'(expected_errors[p]));
+      scan_read(port_reg(p, PORT_DROPS), $sformatf("DROPS of port %0d", p), 1, 16'(expected_drops[p]));
+      scan_read(port_reg(p, PORT_QUAR), $sformatf("QUARANTINE of port %0d", p), 1, 16'h0000);
+    end
+  endtask
+
+  task automatic scan_traffic(input bit pulsed);
+    string what;
+    longint started;
+    realtime last_out;
+    int single_at;
+    int stretch_at;
+    int dropped;
+
+    what = pulsed ? "pulsed pass" : "reference pass";
+    started = core_cycle;
+    group.delete();
+    for (int p = 0; p < 4; p++)
+      for (int n = 0; n < SCAN_PACKETS; n++)
+        send(p, DST_PORT + scan_target[p][n], scan_length[p][n], 1, 1 << scan_target[p][n], FATE_DELIVER);
+
+    // both pulses while every partner still has packets queued
+    if (pulsed) begin
+      single_at = $urandom_range(900, 200);
+      stretch_at = $urandom_range(1800, single_at + 300);
+      wait_cycles(single_at);
+      scan_enable_high(1);
+      wait_cycles(stretch_at - single_at);
+      scan_enable_high($urandom_range(150, 100));
+      for (int p = 0; p < 4; p++)
+        if (send_queue[p].size() == 0)
+          fail($sformatf("scan_pulse: port %0d partner had sent its last packet before scan_en_i fell", p));
+    end
+
+    sb_wait_quiet(20000, {"scan_pulse: ", what});
+    sb_flush(dropped);
+    last_out = 0.0;
+    foreach (group[i])
+      if (group[i].arrived && group[i].out_time > last_out)
+        last_out = group[i].out_time;
+    $display("scan_pulse: %s of %0d packets from core cycle %0d, the last out at %0.1f ns", what, group.size(), started,
+             last_out);
+  endtask
+
+  task automatic test_scan_pulse();
+    bring_up();
+    routes_single();
+    for (int p = 0; p < 4; p++)
+      for (int n = 0; n < SCAN_PACKETS; n++) begin
+        scan_target[p][n] = $urandom_range(3, 0);
+        scan_length[p][n] = $urandom_range(1, 0) ? 3 : $urandom_range(79, 4);
+      end
+
+    scan_reference = 1;
+    scan_traffic(0);
+    scan_registers();
+
+    scan_reference = 0;
+    scan_traffic(1);
+    scan_registers();
+  endtask
--- a/tb/yreka_sfr_tb.sv
+++ b/tb/yreka_sfr_tb.sv
@@ -67,6 +67,7 @@
   logic            clk_core;
   logic            rst_n;
   logic            test_mode;
+  logic            scan_en;
   logic            spi_sck;
   logic            spi_cs_n;
   logic            spi_mosi;
@@ -102,7 +103,7 @@
     .spi_mosi_i(spi_mosi),
     .spi_miso_o(spi_miso),
     .test_mode_i(test_mode),
-    .scan_en_i(1'b0)
+    .scan_en_i(scan_en)
   );
 
   // BENCH SETTINGS
@@ -521,6 +522,7 @@
     spi_mosi = 1'b0;
     rst_n = 1'b1;
     test_mode = 1'b0;
+    scan_en = 1'b0;
     bench_ready = 1'b1;
     $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
 
@@ -557,7 +559,8 @@
     wait (tests_started);
     if (test_name != "workload" && test_name != "latency" && test_name != "routing" && test_name != "mixed" &&
         test_name != "policer" && test_name != "ecc" && test_name != "link" && test_name != "odd_length" &&
-        test_name != "spi" && test_name != "reset" && test_name != "bist") begin
+        test_name != "spi" && test_name != "reset" && test_name != "bist" &&
+        test_name != "scan_pulse") begin
       fail($sformatf("unknown test %s", test_name));
       finish_test();
     end
@@ -574,5 +577,6 @@
   initial begin wait (tests_started); if (test_name == "spi") begin test_spi(); finish_test(); end end
   initial begin wait (tests_started); if (test_name == "reset") begin test_reset(); finish_test(); end end
   initial begin wait (tests_started); if (test_name == "bist") begin test_bist(); finish_test(); end end
+  initial begin wait (tests_started); if (test_name == "scan_pulse") begin test_scan_pulse(); finish_test(); end end
 
 endmodule
