Release 1.2 testbench: pass-hold cases in the gap run, resets between a marker and its select in the smp_reset, core_reset and registers runs, and two lane 3 threshold cases in the channels run
--- a/tb/meadowlark_sync_tb.sv
+++ b/tb/meadowlark_sync_tb.sv
@@ -1373,6 +1373,40 @@
     finish_case();
   endtask
 
+  // presetn falls at the first pclk falling edge from this many lines after the
+  // marker line of the first packet. ENABLE, cleared with the registers, then
+  // reaches the core between the marker and its select.
+  localparam int APB_RESET_AFTER_MARKER = -5;
+
+  // presetn between a marker and its select, with traffic running. The report
+  // stops with ENABLE, so its packet is lost and the result count stays one
+  // lower for the packets after it. A configure gap in the case sets ENABLE
+  // again before the next preamble.
+  task automatic test_apb_reset_report(string name);
+    int reset_line;
+
+    start_case(name);
+    if (line_count == 0)
+      return;
+    reset_line = int'(field_number("packet0.marker_line")) + APB_RESET_AFTER_MARKER;
+    expected_dropped[0] = 1'b1;
+    for (int p = 1; p < expected_count; p++)
+      expected_beat0[p][63:56] = expected_beat0[p][63:56] - 8'd1;
+    fork
+      stream_case();
+      begin
+        wait (driven_line >= reset_line);
+        @(negedge pclk);
+        presetn = 1'b0;
+        repeat (RESET_CYCLES)
+          @(negedge pclk);
+        apb_reset_release(2);
+        wait_running(1'b0);
+      end
+    join
+    finish_case();
+  endtask
+
   // ENABLE cleared while a handed packet waits on res_tready
   task automatic test_enable_clear(string name);
     logic [31:0] status;
@@ -1652,6 +1686,32 @@
       fail($sformatf("%s: %0d packets received after the resets, expected 1", name, received_count));
   endtask
 
+  // A core-domain reset between a marker and its select abandons that marker's
+  // packet, and the next packet starts SEQUENCE again. A packet is handed over
+  // about 48 lines after its marker line, so the reset must come well within that.
+  localparam int REPORT_LINES = 30;
+
+  task automatic test_core_reset_report(string name);
+    int reset_line;
+    int p;
+
+    start_case(name);
+    if (line_count == 0)
+      return;
+    reset_line = int'(field_number("disturbance0.beat"));
+    p = -1;
+    for (int q = 0; q < expected_count; q++)
+      if (field_number($sformatf("packet%0d.marker_line", q)) < reset_line)
+        p = q;
+    if (p < 0 || reset_line - field_number($sformatf("packet%0d.marker_line", p)) > REPORT_LINES) begin
+      fail({name, " has no marker just before its core-domain reset"});
+      return;
+    end
+    expected_dropped[p] = 1'b1;
+    stream_case();
+    finish_case();
+  endtask
+
   // Noise alone never arms a lane and gives no result
   task automatic test_noise_only(string name);
     logic [31:0] status;
@@ -1917,6 +1977,7 @@
         test_apb_reset("single_stream");
         test_enable_clear("two_streams_0_96");
         run_case("reset_apb_held");
+        test_apb_reset_report("reset_apb_report");
       end
       "two_streams": begin
         run_case("two_streams_0_96");
@@ -1934,6 +1995,8 @@
         run_case("marker_lanes");
         run_case("ratio_margin");
         run_case("ratio_remainder");
+        run_case("stale_threshold");
+        run_case("stale_threshold_margin");
       end
       "noise": begin
         test_noise_only("noise_only");
@@ -1947,10 +2010,16 @@
         run_case("gap_mid_preamble");
         run_case("early_window");
         run_case("lost_cef");
+        run_case("lost_cef_last_beat");
+        run_case("lost_cef_other_lane");
+        run_case("disarm_then_gap");
+        run_case("holdoff_gap");
+        run_case("rearm_after_disarm");
       end
       "smp_reset": begin
         ready_pattern = 1'b1;
         run_case("reset_smp_mid");
+        run_case("reset_smp_report");
       end
       "core_reset": begin
         ready_pattern = 1'b1;
@@ -1958,6 +2027,7 @@
         test_core_release("single_stream");
         test_capture("two_streams_0_96");
         test_core_reset_waiting("reset_core_waiting");
+        test_core_reset_report("reset_core_report");
       end
       "shifts": begin
         ready_pattern = 1'b1;
