--- a/rtl/sf_axi_slave.sv
+++ b/rtl/sf_axi_slave.sv
@@ -81,7 +81,7 @@
   localparam logic [11:0] ADDR_FAC_WORD_BG_1      = 12'h094;
   localparam logic [11:0] ADDR_FAC_WORD_BG_2      = 12'h098;
 
-  localparam logic [31:0] ID_VALUE = 32'h5346_0100;   // "SF", version 1.0
+  localparam logic [31:0] ID_VALUE = 32'h5346_0101;   // "SF", version 1.0, revision A1
 
   function automatic logic address_mapped(input logic [11:0] address);
     case (address)
--- a/rtl/sf_crc_alarm.sv
+++ b/rtl/sf_crc_alarm.sv
@@ -62,7 +62,8 @@
   // DESCRAMBLE AND CHECK
   logic [71:0] block;
   logic [7:0]  crc;
-  logic        crc_pass;
+  // Kept as one net, so that the patched layout and this RTL's netlist share the CRC result.
+  (* keep *) logic crc_pass;
   logic        report;
 
   assign block = word ^ DISPERSAL;
@@ -96,12 +97,27 @@
   assign fac_done_tuner = fac_tuner;
 
   // ALARMS
+  // Revision A1: a failing block raises the CRC alarm only when the tuner's last reported block failed
+  // too. crc_fail_last[t] holds that; a restart and the blocks that it drops leave it alone.
   logic [1:0][2:0] alarm_set;
   logic [1:0]      alarm_clear;
+  logic [1:0]      crc_fail_last;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      crc_fail_last <= '0;
+    end else begin
+      for (int t = 0; t < 2; t++) begin
+        if (report && word_tuner == t[0])
+          crc_fail_last[t] <= ~crc_pass;
+      end
+    end
+  end
 
   always_comb begin
     for (int t = 0; t < 2; t++) begin
-      alarm_set[t] = {fs_sync_lost[t], fs_mode_change[t], report & (word_tuner == t[0]) & ~crc_pass};
+      alarm_set[t] = {fs_sync_lost[t], fs_mode_change[t],
+                      report & (word_tuner == t[0]) & ~crc_pass & crc_fail_last[t]};
       alarm_clear[t] = report & (word_tuner == t[0]) & crc_pass;
     end
   end
