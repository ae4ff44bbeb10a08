--- a/rtl/sfr_regs.v
+++ b/rtl/sfr_regs.v
@@ -116,7 +116,7 @@
     read_value = 16'd0;
     case (access_addr)
       ADDR_ID: read_value = CHIP_ID;
-      ADDR_STATUS: read_value = {3'b000, 1'b1, 1'b0, no_open_packets, queues_empty, bist_running, port_in_service, link_up};
+      ADDR_STATUS: read_value = {3'b000, 1'b1, |quarantine_any, no_open_packets, queues_empty, bist_running, port_in_service, link_up};
       ADDR_CONTROL: read_value = {12'd0, port_in_service};
       ADDR_BIST_STATUS: read_value = {bist_running, bist_refused, 5'd0, bist_done};
       ADDR_BIST_FAIL: read_value = {7'd0, bist_fail};
