--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -1931,3 +1931,177 @@
     scan_traffic(1);
     scan_registers();
   endtask
+
+  // QUARANTINE STATUS
+  // STATUS[11] is read against the quarantine state while every port carries a paced stream. The streams
+  // take sources of their own port's range (port p sends from 40p to 40p + 3F), so a quarantined source is
+  // picked outside it and only the packets sent from it on purpose are dropped.
+  localparam int QUARANTINE_GAP = 40;   // port cycles between stream packets
+
+  bit quarantine_flowing;
+  int quarantine_seen [4];              // packets out of each port at the last STATUS read
+
+  task automatic quarantine_stream();
+    int n [4];
+    int q;
+    n = '{0, 0, 0, 0};
+    while (quarantine_flowing) begin
+      for (int p = 0; p < 4; p++)
+        while (send_queue[p].size() < 4) begin
+          q = (p + n[p]) % 4;
+          n[p]++;
+          send(p, DST_PORT + q, 4 * $urandom_range(2, 0) + 3, 1, 1 << q, FATE_DELIVER);
+        end
+      wait_cycles(50);
+    end
+  endtask
+
+  function automatic int outside_source(input int p);
+    return 64 * ((p + 1 + $urandom_range(2, 0)) % 4) + $urandom_range(63, 0);
+  endfunction
+
+  // Sent next on port p, ahead of the stream
+  task automatic quarantine_packet(input int p, input int data_count, input int source, input int fate, output Packet pk);
+    int q;
+    q = (p + 2) % 4;
+    pk = make_packet(p, DST_PORT + q, data_count, source, 1 << q, fate);
+    send_queue[p].push_front(pk);
+    group.push_back(pk);
+  endtask
+
+  // Bits 9 and 10 follow the traffic and are not compared
+  task automatic quarantine_status_expect(input bit quarantined, input string what);
+    bit [15:0] data;
+    bit [15:0] expected;
+    int up;
+    up = 0;
+    for (int p = 0; p < 4; p++)
+      if (port_link[p])
+        up |= 1 << p;
+    expected = 16'h1000 | 16'(quarantined) << 11 | 16'(in_service << 4) | 16'(up);
+    reg_read(REG_STATUS, data);
+    if (data[11] != quarantined)
+      fail($sformatf("quarantine_status: %s: STATUS[11] reads %0d, expected %0d (STATUS %04h)", what, data[11],
+                     quarantined, data));
+    if ((data & 16'hF1FF) != (expected & 16'hF1FF))
+      fail($sformatf("quarantine_status: %s: STATUS reads %04h, expected %04h outside bits 9 to 11", what, data,
+                     expected));
+    for (int q = 0; q < 4; q++) begin
+      if (delivered[q] == quarantine_seen[q])
+        fail($sformatf("quarantine_status: %s: no packet left port %0d since the last STATUS read", what, q));
+      quarantine_seen[q] = delivered[q];
+    end
+  endtask
+
+  task automatic quarantine_expect(input int p, input bit [15:0] expected, input bit [15:0] mask, input string what);
+    reg_expect(port_reg(p, PORT_QUAR), expected, mask, $sformatf("quarantine_status: %s: QUARANTINE of port %0d", what, p));
+  endtask
+
+  task automatic test_quarantine_status();
+    Packet pk;
+    int source;
+    int first;
+    int second;
+    int sources [3];
+    int long_source;
+    int waited;
+    int dropped;
+
+    bring_up();
+    routes_single();
+    for (int p = 0; p < 4; p++)
+      quarantine_expect(p, 16'h0000, 16'hFFFF, "after reset");
+
+    // streams on every port
+    for (int p = 0; p < 4; p++) begin
+      packet_gap[p] = QUARANTINE_GAP;
+      quarantine_seen[p] = delivered[p];
+    end
+    quarantine_flowing = 1;
+    fork
+      quarantine_stream();
+    join_none
+    wait_cycles(400);
+    quarantine_status_expect(0, "traffic before any quarantine");
+    reg_write(REG_STATUS, 16'hFFFF);
+    quarantine_status_expect(0, "a write of FFFF to STATUS with no source quarantined");
+
+    // one source on each port in turn, dropped while quarantined
+    for (int p = 0; p < 4; p++) begin
+      source = outside_source(p);
+      reg_write(port_reg(p, PORT_QUAR), 16'h8000 | 16'(source));
+      quarantine_packet(p, 3, source, FATE_DROP, pk);
+      expected_drops[p]++;
+      quarantine_status_expect(1, $sformatf("source %02h quarantined on port %0d", source, p));
+      quarantine_expect(p, 16'hC000 | 16'(source), 16'hFFFF, $sformatf("source %02h quarantined", source));
+      wait_until_sent(pk, pk.nchar.size(), 2000, $sformatf("quarantine_status: packet from source %02h", source));
+      reg_write(port_reg(p, PORT_QUAR), 16'(source));
+      quarantine_packet(p, 3, source, FATE_DELIVER, pk);
+      quarantine_status_expect(0, $sformatf("source %02h cleared on port %0d", source, p));
+      quarantine_expect(p, 16'(source), 16'hFFFF, $sformatf("source %02h cleared", source));
+    end
+
+    // two sources on one port and one on another, cleared one by one
+    first = $urandom_range(3, 0);
+    second = (first + 1 + $urandom_range(2, 0)) % 4;
+    sources[0] = outside_source(first);
+    do
+      sources[1] = outside_source(first);
+    while (sources[1] == sources[0]);
+    sources[2] = outside_source(second);
+    reg_write(port_reg(first, PORT_QUAR), 16'h8000 | 16'(sources[0]));
+    reg_write(port_reg(first, PORT_QUAR), 16'h8000 | 16'(sources[1]));
+    reg_write(port_reg(second, PORT_QUAR), 16'h8000 | 16'(sources[2]));
+    quarantine_status_expect(1, $sformatf("sources %02h and %02h on port %0d and %02h on port %0d quarantined",
+                                          sources[0], sources[1], first, sources[2], second));
+
+    // read-only STATUS ignores a write that would clear it
+    reg_write(REG_STATUS, 16'h0000);
+    quarantine_status_expect(1, "a write of 0000 to STATUS with three sources quarantined");
+
+    // the selected source cleared while another stays quarantined, so bit 14 of the port counts and not bit 15
+    reg_write(port_reg(first, PORT_QUAR), 16'(sources[0]));
+    quarantine_expect(first, 16'h4000 | 16'(sources[0]), 16'hFFFF, $sformatf("source %02h cleared beside %02h",
+                      sources[0], sources[1]));
+    quarantine_status_expect(1, $sformatf("source %02h left on port %0d and %02h on port %0d", sources[1], first,
+                                          sources[2], second));
+    reg_write(port_reg(first, PORT_QUAR), 16'(sources[1]));
+    quarantine_expect(first, 16'(sources[1]), 16'hFFFF, $sformatf("sources %02h and %02h cleared", sources[0],
+                      sources[1]));
+    quarantine_status_expect(1, $sformatf("port %0d clear, source %02h left on port %0d", first, sources[2], second));
+    reg_write(port_reg(second, PORT_QUAR), 16'(sources[2]));
+    quarantine_status_expect(0, $sformatf("the last source %02h cleared on port %0d", sources[2], second));
+    quarantine_expect(second, 16'(sources[2]), 16'hFFFF, $sformatf("source %02h cleared", sources[2]));
+
+    // a source quarantined by the length limit, then cleared by the host
+    first = $urandom_range(3, 0);
+    long_source = outside_source(first);
+    reg_write(port_reg(first, PORT_MAXLEN), 16'd4);
+    quarantine_packet(first, 23, long_source, FATE_EEP, pk);
+    pk.cut_words = 4;
+    expected_errors[first]++;
+    waited = 0;
+    while (!pk.resolved && waited < 2000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (!pk.arrived)
+      fail($sformatf("quarantine_status: %s did not come out cut by the length limit of port %0d", describe(pk), first));
+    quarantine_status_expect(1, $sformatf("source %02h quarantined by the length limit of port %0d", long_source, first));
+    quarantine_expect(first, 16'h4000, 16'h4000, $sformatf("source %02h quarantined by the length limit", long_source));
+    reg_write(port_reg(first, PORT_QUAR), 16'(long_source));
+    quarantine_status_expect(0, $sformatf("source %02h of the length limit cleared on port %0d", long_source, first));
+    quarantine_expect(first, 16'(long_source), 16'hFFFF, $sformatf("source %02h of the length limit cleared", long_source));
+    reg_write(port_reg(first, PORT_MAXLEN), 16'd256);
+
+    // drain
+    quarantine_flowing = 0;
+    sb_wait_quiet(4000, "quarantine_status: streams");
+    sb_flush(dropped);
+    if (dropped != 4)
+      fail($sformatf("quarantine_status: %0d packets from quarantined sources left to drop, expected 4", dropped));
+    for (int p = 0; p < 4; p++)
+      packet_gap[p] = 0;
+    check_counters("quarantine_status");
+    check_idle_status("quarantine_status: status after the streams");
+  endtask
--- a/tb/yreka_sfr_tb.sv
+++ b/tb/yreka_sfr_tb.sv
@@ -560,7 +560,7 @@
     if (test_name != "workload" && test_name != "latency" && test_name != "routing" && test_name != "mixed" &&
         test_name != "policer" && test_name != "ecc" && test_name != "link" && test_name != "odd_length" &&
         test_name != "spi" && test_name != "reset" && test_name != "bist" &&
-        test_name != "scan_pulse") begin
+        test_name != "scan_pulse" && test_name != "quarantine_status") begin
       fail($sformatf("unknown test %s", test_name));
       finish_test();
     end
@@ -578,5 +578,6 @@
   initial begin wait (tests_started); if (test_name == "reset") begin test_reset(); finish_test(); end end
   initial begin wait (tests_started); if (test_name == "bist") begin test_bist(); finish_test(); end end
   initial begin wait (tests_started); if (test_name == "scan_pulse") begin test_scan_pulse(); finish_test(); end end
+  initial begin wait (tests_started); if (test_name == "quarantine_status") begin test_quarantine_status(); finish_test(); end end
 
 endmodule
