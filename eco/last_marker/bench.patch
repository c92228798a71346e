Release 1.1 testbench: LAST_MARKER and the SEQUENCE of LAST_OFFSET, checked against beat 0 of
every packet, across each reset and in whole pairs while packets arrive
--- a/tb/meadowlark_sync_tb.sv
+++ b/tb/meadowlark_sync_tb.sv
@@ -44,17 +44,18 @@
   localparam logic [11:0] ADDRESS_STATUS = 12'h008;
   localparam logic [11:0] ADDRESS_LEAK = 12'h00C;
   localparam logic [11:0] ADDRESS_LAST_OFFSET = 12'h028;
+  localparam logic [11:0] ADDRESS_LAST_MARKER = 12'h02C;
   localparam logic [31:0] ID_VALUE = 32'h4D4C_5359;
 
-  localparam int REGISTERS = 11;
+  localparam int REGISTERS = 12;
   localparam logic [11:0] REGISTER_ADDRESS [REGISTERS] = '{
-    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028};
+    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C};
   localparam logic [31:0] REGISTER_RESET [REGISTERS] = '{
     32'h4D4C_5359, 32'h0000_0000, 32'h0000_0000, 32'h0000_0002, 32'h0000_2004, 32'h0000_8096,
-    32'h0001_6000, 32'h0000_1000, 32'h2075_1F57, 32'h3EB7_40F5, 32'h0000_0000};
+    32'h0001_6000, 32'h0000_1000, 32'h2075_1F57, 32'h3EB7_40F5, 32'h0000_0000, 32'h0000_0000};
   localparam logic [31:0] REGISTER_WRITABLE [REGISTERS] = '{
     32'h0000_0000, 32'h0000_0001, 32'h0000_0000, 32'h0000_000F, 32'h0000_FF0F, 32'h0000_FFFF,
-    32'h0001_7F7F, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000};
+    32'h0001_7F7F, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0000};
   localparam int FIRST_CONFIGURATION = 3;
   localparam int LAST_CONFIGURATION = 9;
 
@@ -381,13 +382,17 @@
     end
   endtask
 
-  // An ID read whose setup phase lies in the first pclk cycle after the given time
+  // Reads of LAST_MARKER, LAST_OFFSET and ID, the first with its setup phase in
+  // the first pclk cycle after the given time
   task automatic read_id_after(input realtime moment);
     logic [31:0] data;
+    int index;
     while (apb_busy)
       @(negedge pclk);
     if ($realtime > moment + APB_PERIOD)
       fail("the bus was busy in the first cycle after a reset");
+    read_snapshot_word(1'b1, data, index);
+    read_snapshot_word(1'b0, data, index);
     read_register(ADDRESS_ID, data);
     if (data !== ID_VALUE)
       fail($sformatf("ID reads %08h in the first access after a reset", data));
@@ -804,6 +809,234 @@
                    res_tvalid && !res_tready |=> res_tvalid && $stable(res_tdata) && $stable(res_tlast))
     else fail("result beat not held while res_tready was low");
 
+  // Status snapshot of the last packet. The bench keeps every snapshot that the
+  // ports show: zero from each core-domain reset, and the beat 0 of each packet
+  // from its first offer. A read of LAST_MARKER or LAST_OFFSET must give the word
+  // of one snapshot that stood in the SNAPSHOT_AGE pclk edges before it, and
+  // never one older than an earlier read gave.
+
+  // The interface allows a snapshot about 10 pclk cycles old. A packet is handed
+  // over a few clk_core cycles before its beat 0 is offered, and a read gives
+  // the word of the edge that opens its access phase, so we allow 12 edges from
+  // the offer, or from the end of a core-domain reset or presetn, to that edge.
+  localparam int SNAPSHOT_AGE = 12;
+
+  // Pairs of reads after each packet or reset, more than SNAPSHOT_AGE edges
+  localparam int FOLLOW_PAIRS = 8;
+
+  int pclk_edges = 0;
+  logic [31:0] snapshot_marker [$];
+  logic [31:0] snapshot_offset [$];
+  int snapshot_from [$];
+  int snapshot_due [$];
+  int last_snapshot_read = -1;
+  int copy_release_edge = 0;
+  bit copy_refreshed = 1'b1;
+  int presetn_high_edges = 0;
+  int reset_release_edge = 0;
+  bit core_reset_seen = 1'b0;
+  bit offer_seen = 1'b0;
+  int follow_queue [$];
+  bit following = 1'b0;
+  int packets_followed = 0;
+  int snapshot_stale_worst = 0;
+
+  function automatic logic [31:0] marker_word(logic [63:0] beat0);
+    return {beat0[63:56], 5'd0, beat0[34:32], beat0[55:40]};
+  endfunction
+
+  // SEQUENCE in 31:24 covers bit 24, where release 1.0 showed OFFSET_VALID
+  function automatic logic [31:0] offset_word(logic [63:0] beat0);
+    return {beat0[63:56], beat0[23:0]};
+  endfunction
+
+  function automatic void add_snapshot(logic [31:0] marker, logic [31:0] offset, int due);
+    snapshot_marker.push_back(marker);
+    snapshot_offset.push_back(offset);
+    snapshot_from.push_back(pclk_edges);
+    snapshot_due.push_back(due);
+  endfunction
+
+  initial
+    add_snapshot('0, '0, 0);
+
+  always @(posedge smp_rst_n or posedge core_rst_n or posedge presetn)
+    reset_release_edge = pclk_edges;
+
+  // presetn clears the register domain's copy, and a new snapshot must follow
+  always @(posedge pclk) begin
+    pclk_edges++;
+    if (presetn !== 1'b1) begin
+      presetn_high_edges = 0;
+      copy_refreshed = 1'b0;
+      last_snapshot_read = -1;
+    end else begin
+      presetn_high_edges++;
+      if (presetn_high_edges == RELEASE_EDGES) begin
+        copy_release_edge = pclk_edges;
+        follow_queue.push_back(snapshot_due.size() - 1);
+      end
+    end
+  end
+
+  // Core resets and packets, judged once res_tready is set for the next edge
+  always @(negedge clk_core) begin
+    #(CORE_PERIOD / 4.0);
+    if (core_rst_n === 1'b0 && !core_reset_seen) begin
+      add_snapshot('0, '0, 1 << 30);
+      core_reset_seen = 1'b1;
+    end else if (core_rst_n === 1'b1 && core_reset_seen) begin
+      snapshot_due[snapshot_due.size() - 1] = pclk_edges;
+      follow_queue.push_back(snapshot_due.size() - 1);
+      core_reset_seen = 1'b0;
+    end
+    if (core_rst_n === 1'b1 && res_tvalid === 1'b1 && res_tlast === 1'b0) begin
+      if (!offer_seen)
+        add_snapshot(marker_word(res_tdata), offset_word(res_tdata), pclk_edges);
+      offer_seen = 1'b1;
+    end else begin
+      offer_seen = 1'b0;
+    end
+    if (core_rst_n === 1'b1 && res_tvalid === 1'b1 && res_tready === 1'b1 && res_tlast === 1'b1)
+      follow_queue.push_back(snapshot_due.size() - 1);
+  end
+
+  // The newest snapshot that a word of LAST_MARKER or LAST_OFFSET, read at the
+  // given edge, matches: -1 for none, -2 for the copy that presetn cleared
+  function automatic void judge_snapshot_word(bit marker, logic [31:0] word, int taken, output int index);
+    int newest;
+    string name;
+
+    name = marker ? "LAST_MARKER" : "LAST_OFFSET";
+    index = -1;
+    newest = snapshot_due.size() - 1;
+    for (int i = newest; i >= 0 && index < 0; i--) begin
+      if (i < newest && snapshot_due[i + 1] + SNAPSHOT_AGE < taken)
+        break;
+      if (snapshot_from[i] <= taken && word === (marker ? snapshot_marker[i] : snapshot_offset[i]))
+        index = i;
+    end
+    if (index < 0 && word === '0 && !copy_refreshed && taken <= copy_release_edge + SNAPSHOT_AGE)
+      index = -2;
+
+    // the latest edge at which a superseded snapshot was still read
+    if (index == -2 && taken - copy_release_edge > snapshot_stale_worst)
+      snapshot_stale_worst = taken - copy_release_edge;
+    if (index >= 0 && index < newest && taken - snapshot_due[index + 1] > snapshot_stale_worst)
+      snapshot_stale_worst = taken - snapshot_due[index + 1];
+
+    if (index == -1)
+      fail($sformatf("%s reads %08h, the word of no snapshot of the last %0d pclk edges (newest %08h)", name,
+                     word, SNAPSHOT_AGE, marker ? snapshot_marker[newest] : snapshot_offset[newest]));
+    if (index >= 0) begin
+      if (index < last_snapshot_read)
+        fail($sformatf("%s reads %08h, a snapshot older than an earlier read gave (%08h %08h)", name, word,
+                       snapshot_marker[last_snapshot_read], snapshot_offset[last_snapshot_read]));
+      else
+        last_snapshot_read = index;
+      copy_refreshed = 1'b1;
+    end
+  endfunction
+
+  task automatic read_snapshot_word(input bit marker, output logic [31:0] word, output int index);
+    logic error;
+
+    // apb_transfer skips its own wait while another process keeps a transfer open
+    while (apb_busy)
+      @(negedge pclk);
+    apb_transfer(1'b0, marker ? ADDRESS_LAST_MARKER : ADDRESS_LAST_OFFSET, '0, word, error);
+    if (error !== 1'b0)
+      fail($sformatf("read of %s: pslverr %b", marker ? "LAST_MARKER" : "LAST_OFFSET", error));
+    judge_snapshot_word(marker, word, pclk_edges - 1, index);
+  endtask
+
+  // Both words after each packet and each reset, until they show its snapshot
+  initial begin
+    int target;
+    int marker_index;
+    int offset_index;
+    int pairs;
+    logic [31:0] marker;
+    logic [31:0] offset;
+
+    forever begin
+      while (follow_queue.size() == 0)
+        @(negedge pclk);
+      following = 1'b1;
+      target = follow_queue.pop_front();
+      pairs = 0;
+      do begin
+        // the first cycles after a reset are left to the bench's own reads
+        while (smp_rst_n !== 1'b1 || core_rst_n !== 1'b1 || presetn !== 1'b1 || smp_release_pending
+               || pclk_edges < reset_release_edge + 4)
+          @(negedge pclk);
+        read_snapshot_word(1'b1, marker, marker_index);
+        read_snapshot_word(1'b0, offset, offset_index);
+        pairs++;
+      end while ((marker_index < target || offset_index < target) && pairs < FOLLOW_PAIRS);
+      if (marker_index < target || offset_index < target)
+        fail($sformatf("LAST_MARKER %08h and LAST_OFFSET %08h after %0d pairs of reads, expected %08h %08h",
+                       marker, offset, pairs, snapshot_marker[target], snapshot_offset[target]));
+      else if (snapshot_marker[target] !== '0)
+        packets_followed++;
+      following = 1'b0;
+    end
+  end
+
+  // Outstanding reads after a packet or reset, before the next reset or the verdict
+  task automatic wait_snapshot_checks();
+    while (following || follow_queue.size() != 0)
+      @(negedge pclk);
+  endtask
+
+  // Reads of LAST_MARKER, LAST_OFFSET and LAST_MARKER again while
+  // stretch_reading is set. Each word alone must be one whole snapshot. Where
+  // both LAST_MARKER reads show the same snapshot, no update came between them,
+  // so LAST_OFFSET must show that snapshot too.
+  bit stretch_reading = 1'b0;
+
+  task automatic snapshot_stretch(string name);
+    int first;
+    int middle;
+    int last;
+    logic [31:0] word;
+    logic [31:0] offset;
+    int start;
+    int triples;
+    int pairs;
+    int missed;
+    bit shown [int];
+
+    start = snapshot_due.size();
+    triples = 0;
+    pairs = 0;
+    while (stretch_reading) begin
+      read_snapshot_word(1'b1, word, first);
+      read_snapshot_word(1'b0, offset, middle);
+      read_snapshot_word(1'b1, word, last);
+      triples++;
+      if (first >= 0 && last == first) begin
+        pairs++;
+        shown[first] = 1'b1;
+        if (offset !== snapshot_offset[first])
+          fail($sformatf("%s: LAST_OFFSET %08h between two reads of LAST_MARKER %08h, expected %08h", name,
+                         offset, snapshot_marker[first], snapshot_offset[first]));
+      end
+    end
+
+    missed = 0;
+    for (int i = start; i < snapshot_due.size(); i++)
+      if (!shown.exists(i)) begin
+        missed++;
+        fail($sformatf("%s: the snapshot of the packet with SEQUENCE %0d was never read as a pair", name,
+                       snapshot_marker[i][31:24]));
+      end
+    $display("%s: %0d reads of LAST_MARKER, LAST_OFFSET and LAST_MARKER, %0d whole pairs, %0d of %0d packets read",
+             name, triples, pairs, snapshot_due.size() - start - missed, snapshot_due.size() - start);
+    if (snapshot_due.size() - start < 6)
+      fail($sformatf("%s: %0d packets during the reads, too few", name, snapshot_due.size() - start));
+  endtask
+
   // Resets of the case's disturbances
   task automatic core_reset_pulse(int cycles);
     @(negedge clk_core);
@@ -834,6 +1067,7 @@
   endtask
 
   task automatic reset_all();
+    wait_snapshot_checks();
     smp_rst_n = 1'b0;
     core_rst_n = 1'b0;
     presetn = 1'b0;
@@ -864,17 +1098,25 @@
     apb_reset_release(0);
   endtask
 
-  // presetn rises setup_cycles cycles before the setup phase of an ID read. With
-  // 0 the read waits until the register domain leaves reset. With 1 its access
-  // phase, and with 2 its setup phase, is the first cycle after that.
+  // presetn rises setup_cycles cycles before the setup phase of a LAST_MARKER
+  // read, which LAST_OFFSET and ID reads follow. With 0 the first read waits
+  // until the register domain leaves reset. With 1 its access phase, and with 2
+  // its setup phase, is the first cycle after that. An access phase in that
+  // cycle still finds the snapshot copy at its reset value.
   task automatic apb_reset_release(int setup_cycles);
     logic [31:0] data;
     logic error;
+    int index;
     while (apb_busy)
       @(negedge pclk);
-    apb_transfer(1'b0, ADDRESS_ID, '0, data, error, 1'b0, setup_cycles, setup_cycles == 0 ? 1 : 0);
-    if (error !== 1'b0 || data !== ID_VALUE)
-      fail($sformatf("first access after presetn: ID %08h, pslverr %b", data, error));
+    apb_transfer(1'b0, ADDRESS_LAST_MARKER, '0, data, error, 1'b0, setup_cycles, setup_cycles == 0 ? 1 : 0);
+    if (error !== 1'b0 || (setup_cycles < 2 && data !== '0))
+      fail($sformatf("first access after presetn: LAST_MARKER %08h, pslverr %b", data, error));
+    judge_snapshot_word(1'b1, data, pclk_edges - 1, index);
+    read_snapshot_word(1'b0, data, index);
+    read_register(ADDRESS_ID, data);
+    if (data !== ID_VALUE)
+      fail($sformatf("ID reads %08h after presetn", data));
   endtask
 
   task automatic apply_configuration(string prefix);
@@ -978,8 +1220,11 @@
     if (status_field(status, 31, 24) !== 32'(expected_drops & 255))
       fail($sformatf("%s: STATUS.DROPPED %0d, %0d expected", case_name, status_field(status, 31, 24),
                      expected_drops));
-    if (handed_since_core_reset != 0)
-      check_register(ADDRESS_LAST_OFFSET, {7'd0, last_beat0[24:0]});
+    if (handed_since_core_reset != 0) begin
+      check_register(ADDRESS_LAST_OFFSET, offset_word(last_beat0));
+      check_register(ADDRESS_LAST_MARKER, marker_word(last_beat0));
+    end
+    wait_snapshot_checks();
   endtask
 
   task automatic start_case(string name);
@@ -1020,10 +1265,11 @@
       check_register(REGISTER_ADDRESS[r], REGISTER_RESET[r]);
 
     // unlisted addresses and read-only registers
-    read_register(12'h02C, data, 1'b1);
+    read_register(12'h030, data, 1'b1);
     read_register(12'h100, data, 1'b1);
     read_register(12'hFFC, data, 1'b1);
-    write_register(12'h02C, 32'hFFFF_FFFF, 1'b1);
+    write_register(ADDRESS_LAST_MARKER, 32'hFFFF_FFFF, 1'b1);
+    write_register(12'h030, 32'hFFFF_FFFF, 1'b1);
     write_register(12'h800, 32'hFFFF_FFFF, 1'b1);
     write_register(ADDRESS_ID, 32'h0000_0000, 1'b1);
     write_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b1);
@@ -1117,7 +1363,7 @@
           @(negedge pclk);
         apb_reset_release(2);
         for (int r = 0; r < REGISTERS; r++)
-          if (r != 2 && r != 10)
+          if (r != 2 && r != 10 && r != 11)
             check_register(REGISTER_ADDRESS[r], REGISTER_RESET[r]);
         wait_running(1'b0);
         hold_ready_low = 1'b0;
@@ -1153,6 +1399,13 @@
       end
     join
     finish_case();
+
+    // presetn clears the copy of the packet's snapshot, which is then taken again
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (RESET_CYCLES)
+      @(negedge pclk);
+    apb_reset_release(1);
   endtask
 
   // The case holds res_tready low across the marker of a result that the block
@@ -1335,7 +1588,14 @@
     ready_low_left = 0;
     ready_mode = mode;
     start_beat_log();
-    stream_case();
+    stretch_reading = 1'b1;
+    fork
+      begin
+        stream_case();
+        stretch_reading = 1'b0;
+      end
+      snapshot_stretch(name);
+    join
     finish_case();
     beat_log = 1'b0;
     ready_mode = READY_HIGH;
@@ -1712,6 +1972,9 @@
       default:
         fail({"unknown run test=", test});
     endcase
+    wait_snapshot_checks();
+    $display("status snapshot: %0d packets followed, an old snapshot read up to %0d pclk edges after an update",
+             packets_followed, snapshot_stale_worst);
 
     if (errors == 0) begin
       $display("BENCH PASS");
