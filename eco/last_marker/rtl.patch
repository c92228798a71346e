Release 1.1: read-only LAST_MARKER at 0x02C and SEQUENCE in LAST_OFFSET, from the status snapshot

--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -33,7 +33,7 @@
     output reg [15:0] cfg_weight_one1,
 
     input             running_async,
-    input      [50:0] status_snapshot,
+    input      [69:0] status_snapshot,
     input             status_request_async,
     output reg        status_acknowledge
 );
@@ -49,6 +49,7 @@
     localparam [9:0] ADDRESS_WEIGHT_BOTH = 10'h008;
     localparam [9:0] ADDRESS_WEIGHT_ONE  = 10'h009;
     localparam [9:0] ADDRESS_LAST_OFFSET = 10'h00A;
+    localparam [9:0] ADDRESS_LAST_MARKER = 10'h00B;
 
     localparam [31:0] IDENTIFIER = 32'h4D4C5359;
 
@@ -57,12 +58,13 @@
     wire       write_taken;
     wire       running;
     wire       request_synced;
+    wire [7:0] last_sequence;
 
     reg        address_listed;
     reg        address_read_only;
     reg        address_configuration;
 
-    reg [50:0] snapshot;
+    reg [69:0] snapshot;
 
     // crossings from the core
     sync_2ff #(.WIDTH(1)) u_running_sync (
@@ -81,6 +83,12 @@
     // asserted. The pin reaches no register, because it is asynchronous.
     assign pready = presetn & rst_n;
 
+    // sequence of the last packet
+    // RESULTS has already counted that packet, so SEQUENCE is RESULTS less one. Every packet has
+    // OFFSET_VALID set, so its copy in the snapshot tells whether there has been a packet since
+    // the core-domain reset, and SEQUENCE reads 0 until then.
+    assign last_sequence = snapshot[50] ? snapshot[17:10] - 8'd1 : 8'd0;
+
     // address decode
     always @* begin
         prdata = 32'd0;
@@ -140,7 +148,14 @@
             end
             ADDRESS_LAST_OFFSET: begin
                 prdata[23:0] = snapshot[49:26];
-                prdata[24] = snapshot[50];
+                prdata[31:24] = last_sequence;
+                address_read_only = 1'b1;
+            end
+            ADDRESS_LAST_MARKER: begin
+                prdata[15:0] = snapshot[66:51];
+                prdata[17:16] = snapshot[68:67];
+                prdata[18] = snapshot[69];
+                prdata[31:24] = last_sequence;
                 address_read_only = 1'b1;
             end
             default: begin
@@ -241,7 +256,7 @@
     // status snapshot copy
     always @(posedge pclk) begin
         if (!rst_n) begin
-            snapshot <= 51'd0;
+            snapshot <= 70'd0;
             status_acknowledge <= 1'b0;
         end else if (request_synced != status_acknowledge) begin
             snapshot <= status_snapshot;
--- a/rtl/meadowlark_sync.v
+++ b/rtl/meadowlark_sync.v
@@ -109,7 +109,7 @@
     wire         result_busy;
 
     wire         running;
-    wire [50:0]  status_snapshot;
+    wire [69:0]  status_snapshot;
     wire         status_request;
     wire         status_acknowledge;
 
--- a/rtl/sequencer.v
+++ b/rtl/sequencer.v
@@ -57,7 +57,7 @@
     output [127:0] packet,
     input          result_busy,
     output         running,
-    output [50:0]  status_snapshot,
+    output [69:0]  status_snapshot,
     output         status_request,
     input          status_acknowledge_async
 );
@@ -328,6 +328,9 @@
     reg [3:0]  overflow;
     reg [23:0] last_offset;
     reg        last_offset_valid;
+    reg [15:0] last_marker_time;
+    reg [1:0]  last_marker_lane;
+    reg        last_marker_stream;
 
     reg enable_before;
 
@@ -369,9 +372,15 @@
         if (!rst_n) begin
             last_offset <= 24'd0;
             last_offset_valid <= 1'b0;
+            last_marker_time <= 16'd0;
+            last_marker_lane <= 2'd0;
+            last_marker_stream <= 1'b0;
         end else if (handed) begin
             last_offset <= offset;
             last_offset_valid <= offset_valid;
+            last_marker_time <= best_time;
+            last_marker_lane <= best_lane;
+            last_marker_stream <= best_stream;
         end
     end
 
@@ -386,15 +395,15 @@
     // status snapshot
     // A new snapshot is taken only when the pclk side has acknowledged the last one, so it stays
     // still from the toggle of the request until the copy in pclk is made.
-    reg [50:0] snapshot;
+    reg [69:0] snapshot;
     reg        request;
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            snapshot <= 51'd0;
+            snapshot <= 70'd0;
             request <= 1'b0;
         end else if (request == acknowledge) begin
-            snapshot <= {last_offset_valid, last_offset, dropped, results, overflow, lane_armed, phase};
+            snapshot <= {last_marker_stream, last_marker_lane, last_marker_time, last_offset_valid, last_offset, dropped, results, overflow, lane_armed, phase};
             request <= ~request;
         end
     end
