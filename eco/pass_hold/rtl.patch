Release 1.2: kept passes fixed at the marker, a disarm between the marker and the select held to the select, and a restart clearing the passes at once

diff --git a/rtl/chain_lane.v b/rtl/chain_lane.v
index 120d37a..401ed9a 100644
--- a/rtl/chain_lane.v
+++ b/rtl/chain_lane.v
@@ -26,6 +26,8 @@ module chain_lane #(
     input  [6:0]   shift1,
     input          freeze,
     input          rearm,
+    input          marker_pending,
+    input  [1:0]   marker_segment,
     input          select,
     input  [15:0]  select_time,
 
@@ -86,7 +88,11 @@ module chain_lane #(
     wire [6:0]  window_start1;
     wire [3:0]  operand_shift;
     wire        timing_disarm;
-    wire        estimator_rearm;
+    wire        restart_beat;
+    wire        pass_cancel;
+    wire        pass_drop;
+    wire        pass_discard;
+    wire        passes_kept;
 
     wire        estimator_valid;
     wire [1:0]  estimator_streams;
@@ -210,14 +216,68 @@ module chain_lane #(
         .operand_shift (operand_shift)
     );
 
-    // kept passes are cleared on a rearm and when the lane disarms by itself
-    assign estimator_rearm = rearm | timing_disarm;
+    // held disarm
+    // Passes are fixed at the marker, so a lane that disarms at the end of the marker's segment, or
+    // while a marker waits for its select, keeps its passes until the select. A disarm with no
+    // marker pending clears them once a marker of the same beat in a lane up to one beat behind would
+    // have reached the sequencer. A restart or a rearm clears them at once, held or not, and the
+    // disarm pulse that follows the restart of an armed lane then holds nothing.
+    localparam [2:0] HOLD_CYCLES = 3'd7;
+
+    reg       held;
+    reg [2:0] held_wait;
+    reg [1:0] ended_segment;
+    wire      released = held & (select | (~marker_pending & held_wait == 3'd0));
+
+    assign restart_beat = accumulator_valid & accumulator_start;
+
+    always @(posedge clk_core) begin
+        if (!core_reset_n || stop || rearm || restart_beat || released) begin
+            held <= 1'b0;
+        end else if (timing_disarm) begin
+            held <= 1'b1;
+        end
+    end
+
+    always @(posedge clk_core) begin
+        if (!core_reset_n) begin
+            held_wait <= 3'd0;
+        end else if (timing_disarm) begin
+            held_wait <= HOLD_CYCLES;
+        end else if (held_wait != 3'd0) begin
+            held_wait <= held_wait - 3'd1;
+        end
+    end
+
+    // Lanes disarm only at a segment end, so this holds the segment of a held disarm.
+    always @(posedge clk_core) begin
+        if (accumulator_valid && accumulator_pair == 6'd63) begin
+            ended_segment <= accumulator_time[8:7];
+        end
+    end
+
+    // A marker lies within one segment of a held disarm, so the low two bits of their segments
+    // order them. A marker in the segment after the disarm takes no pass of this lane: its select is
+    // held back, and it gives neither sums nor their flag. The marker's own lane is never held back,
+    // so its flag still starts the estimator.
+    assign pass_discard = held & (ended_segment - marker_segment == 2'b11);
+    // A running pass stops on every disarm, because the marker cannot take it.
+    assign pass_cancel = rearm | timing_disarm;
+    assign pass_drop = rearm | restart_beat | released;
+
+    // no kept pass in a disarmed lane but while its disarm is held
+    always @(posedge clk_core) begin
+        if (core_reset_n && run) begin
+            assert (!(passes_kept && !armed && !held && !timing_disarm));
+        end
+    end
 
     estimator_lane #(.WINDOW(WINDOW)) u_estim (
         .clk             (clk_core),
         .rst_n           (core_reset_n),
         .stop            (stop),
-        .rearm           (estimator_rearm),
+        .cancel          (pass_cancel),
+        .drop            (pass_drop),
         .pass_start      (pass_start),
         .pass_tag0       (pass_tag0),
         .pass_tag1       (pass_tag1),
@@ -233,8 +293,9 @@ module chain_lane #(
         .hist_odd_raddr  (hist_odd_raddr),
         .hist_odd_rdata  (hist_odd_rdata),
         .freeze          (freeze),
-        .select          (select),
+        .select          (select & ~pass_discard),
         .select_time     (select_time),
+        .kept            (passes_kept),
         .sums_valid      (estimator_valid),
         .streams_used    (estimator_streams),
         .sums            (estimator_sums)
diff --git a/rtl/estimator_lane.v b/rtl/estimator_lane.v
index 6c8468c..f3a2fa9 100644
--- a/rtl/estimator_lane.v
+++ b/rtl/estimator_lane.v
@@ -14,7 +14,8 @@ module estimator_lane #(
   input clk,
   input rst_n,
   input stop,
-  input rearm,
+  input cancel,
+  input drop,
   input [1:0] pass_start,
   input [15:0] pass_tag0,
   input [15:0] pass_tag1,
@@ -32,6 +33,7 @@ module estimator_lane #(
   input freeze,
   input select,
   input [15:0] select_time,
+  output kept,
   output sums_valid,
   output [1:0] streams_used,
   output [191:0] sums
@@ -56,8 +58,7 @@ module estimator_lane #(
   localparam SUM3_BITS = $clog2(WINDOW * PRODUCT_LIMIT + 1) + 1;
   localparam SUMS_BITS = 2 * (SUM1_BITS + SUM2_BITS + SUM3_BITS);
 
-  wire clear = stop | rearm;
-  wire abort = clear | freeze;
+  wire abort = stop | cancel | freeze;
 
   // operand rounding to 10 bits, with the rounding bit of the shift
   function automatic [9:0] round_operand;
@@ -507,13 +508,14 @@ module estimator_lane #(
   ) u_store (
     .clk(clk),
     .rst_n(rst_n),
-    .clear(clear),
+    .clear(stop | drop),
     .write(store_write && !abort),
     .write_stream(accumulate_stream),
     .write_tag(accumulate_tag),
     .write_sums(pass_sums),
     .select(select),
     .select_time(select_time),
+    .kept(kept),
     .sums_valid(sums_valid),
     .streams_used(streams_used),
     .sums(sums)
diff --git a/rtl/meadowlark_sync.v b/rtl/meadowlark_sync.v
index b9ccda0..68a299d 100644
--- a/rtl/meadowlark_sync.v
+++ b/rtl/meadowlark_sync.v
@@ -84,6 +84,8 @@ module meadowlark_sync #(
     wire         select;
     wire [15:0]  select_time;
     wire         rearm;
+    wire         marker_pending;
+    wire [1:0]   marker_segment;
 
     wire [3:0]   lane_restart;
     wire [3:0]   lane_overflow;
@@ -199,6 +201,8 @@ module meadowlark_sync #(
         .shift1           (shift1),
         .freeze           (freeze),
         .rearm            (rearm),
+        .marker_pending   (marker_pending),
+        .marker_segment   (marker_segment),
         .select           (select),
         .select_time      (select_time),
         .beat_valid       (lane0_valid),
@@ -235,6 +239,8 @@ module meadowlark_sync #(
         .shift1           (shift1),
         .freeze           (freeze),
         .rearm            (rearm),
+        .marker_pending   (marker_pending),
+        .marker_segment   (marker_segment),
         .select           (select),
         .select_time      (select_time),
         .beat_valid       (),
@@ -271,6 +277,8 @@ module meadowlark_sync #(
         .shift1           (shift1),
         .freeze           (freeze),
         .rearm            (rearm),
+        .marker_pending   (marker_pending),
+        .marker_segment   (marker_segment),
         .select           (select),
         .select_time      (select_time),
         .beat_valid       (),
@@ -307,6 +315,8 @@ module meadowlark_sync #(
         .shift1           (shift1),
         .freeze           (freeze),
         .rearm            (rearm),
+        .marker_pending   (marker_pending),
+        .marker_segment   (marker_segment),
         .select           (select),
         .select_time      (select_time),
         .beat_valid       (),
@@ -394,6 +404,8 @@ module meadowlark_sync #(
         .select                   (select),
         .select_time              (select_time),
         .rearm                    (rearm),
+        .marker_pending           (marker_pending),
+        .marker_segment           (marker_segment),
         .lane_used                (lanes_taken),
         .offset_done              (offset_done),
         .offset                   (offset),
diff --git a/rtl/pass_store.v b/rtl/pass_store.v
index b45505b..cd8e3dd 100644
--- a/rtl/pass_store.v
+++ b/rtl/pass_store.v
@@ -17,6 +17,7 @@ module pass_store #(
   input [2 * ($clog2(3 * WINDOW * 522242 + 1) + $clog2(2 * WINDOW * 522242 + 1) + $clog2(WINDOW * 522242 + 1)) + 5:0] write_sums,
   input select,
   input [15:0] select_time,
+  output kept,
   output reg sums_valid,
   output reg [1:0] streams_used,
   output reg [191:0] sums
@@ -106,6 +107,8 @@ module pass_store #(
     end
   end
 
+  assign kept = |entry_valid;
+
   // taken sums
   generate
     for (i = 0; i < 2; i = i + 1) begin : choose
diff --git a/rtl/sequencer.v b/rtl/sequencer.v
index a1efce2..b6d6907 100644
--- a/rtl/sequencer.v
+++ b/rtl/sequencer.v
@@ -48,6 +48,8 @@ module sequencer (
     output         select,
     output [15:0]  select_time,
     output         rearm,
+    output         marker_pending,
+    output [1:0]   marker_segment,
     input  [3:0]   lane_used,
     input          offset_done,
     input  [23:0]  offset,
@@ -312,6 +314,8 @@ module sequencer (
     assign select = select_pulse;
     assign select_time = best_boundary;
     assign rearm = rearm_pulse;
+    assign marker_pending = phase == REPORT && !selected;
+    assign marker_segment = best_time[8:7];
 
     // timing of every lane before the first marker
     reg [63:0] timing;
