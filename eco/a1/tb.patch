--- a/tb/sardinia_fac_tb.sv
+++ b/tb/sardinia_fac_tb.sv
@@ -34,7 +34,7 @@
   localparam int READ_RESPONSE_DELAY  = 4;
 
   localparam logic [11:0] ID_ADDRESS = 12'h000;
-  localparam logic [31:0] ID_VALUE   = 32'h5346_0100;
+  localparam logic [31:0] ID_VALUE   = 32'h5346_0101;
 
   localparam int INITIAL_RESET_CYCLES = 40;
   localparam int JUDGE_FROM           = -24;  // outputs are random until the initial reset reaches them
@@ -243,6 +243,11 @@
   logic [23:0] corr_word_before [2] = '{24'd0, 24'd0};
   int          hold_errors = 0;
 
+  // CRC ALARM LEVELS
+  logic        crc_alarm_before [2] = '{1'b0, 1'b0};
+  int          crc_alarm_rises [2] = '{0, 0};
+  int          crc_alarm_errors = 0;
+
   // RESET WINDOWS
   int core_fall = -INITIAL_RESET_CYCLES;
   int core_rise = 0;
@@ -576,6 +581,28 @@
     corr_word_before[1] = corr_word_bg;
   endtask
 
+  // CRC ALARM LEVELS
+  // Bit 0 of a tuner's alarm moves only with a reported block of that tuner or with a core reset. A change from
+  // the assertion of a core reset to one cycle past its window is not judged, because the reset reaches the
+  // alarms some edges after the port.
+  task automatic check_crc_alarms();
+    logic now [2];
+    bit   in_reset;
+
+    now[0] = fac_alarm_fg[0];
+    now[1] = fac_alarm_bg[0];
+    in_reset = cycle >= core_fall && cycle <= core_rise + core_quiet_until + 1;
+    for (int tuner = 0; tuner < 2; tuner++) begin
+      if (now[tuner] !== crc_alarm_before[tuner] && !in_reset && !(fac_valid && fac_tuner == tuner[0])) begin
+        crc_alarm_errors++;
+        fail($sformatf("CRC alarm of tuner %0d changed to %b without a block of that tuner", tuner, now[tuner]));
+      end
+      if (now[tuner] === 1'b1 && crc_alarm_before[tuner] === 1'b0)
+        crc_alarm_rises[tuner]++;
+      crc_alarm_before[tuner] = now[tuner];
+    end
+  endtask
+
   // AXI SLAVE RULES AT AN AXI EDGE
   task automatic monitor_axi();
     bit quiet;
@@ -977,6 +1004,8 @@
 
     $display("SUMMARY msc: %0d of %0d cells, %0d mismatches", msc_index, msc_count, msc_errors);
     $display("SUMMARY fac: %0d of %0d words, %0d mismatches", fac_index, fac_count, fac_errors);
+    $display("SUMMARY alarm: %0d fg and %0d bg CRC alarm rises, %0d errors", crc_alarm_rises[0],
+             crc_alarm_rises[1], crc_alarm_errors);
     $display("SUMMARY corr: fg %0d of %0d, bg %0d of %0d words, %0d mismatches", corr_seen[0], corr_expected[0],
              corr_seen[1], corr_expected[1], corr_errors);
     $display("SUMMARY latency: %0d cells, %0d to %0d cycles, specified %0d, %0d errors", latency_count,
@@ -1002,7 +1031,7 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    case_folder = {"tests/cases/", test_name};
+    case_folder = {"build/a1/src/tests/cases/", test_name};
     for (int tuner = 0; tuner < 2; tuner++)
       for (int carrier = 0; carrier < 1024; carrier++) begin
         entry_cycle[tuner][carrier] = 0;
@@ -1036,6 +1065,7 @@
         if (core_quiet(cycle) && (fac_alarm_fg != 0 || fac_alarm_bg != 0))
           protocol_fail("alarm outputs high while the core is in reset");
         check_held_outputs();
+        check_crc_alarms();
         if (cycle % 2 == 0) begin
           monitor_axi();
           advance_axi();
