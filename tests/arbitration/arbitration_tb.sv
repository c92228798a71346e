// Marker arbitration of meadowlark_sync at the widest spread of the marker schedule
`timescale 1ns/1fs
module arbitration_tb;

  localparam real SMP_PERIOD = 1.1364;
  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam int MAX_LINES = 4096;
  localparam int RESET_CYCLES = 16;

  // Marker schedule of the specification's sequencer section
  localparam int THRESHOLD_READY_FIRST = 3;
  localparam int THRESHOLD_READY_LAST = 11;
  localparam int LANE_SKEW = 1;
  localparam int SCHEDULE_SPREAD = LANE_SKEW + THRESHOLD_READY_LAST - THRESHOLD_READY_FIRST;
  localparam int WINDOW_SPREAD = 10;

  localparam int ARBITRATION_PASSES = 3;
  localparam int PACKET_CYCLES = 4000;

  logic clk_smp = 1'b0;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic smp_tvalid = 1'b0;
  logic [127:0] smp_tdata = '0;
  logic res_tready = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;

  wire res_tvalid;
  wire [63:0] res_tdata;
  wire res_tlast;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [7:0] scan_out;

  meadowlark_sync dut (
    .clk_smp(clk_smp),
    .smp_rst_n(smp_rst_n),
    .smp_tvalid(smp_tvalid),
    .smp_tdata(smp_tdata),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_clk(scan_clk),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  initial begin
    #0.3;
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #0.2503;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.7;
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // watchdog
  initial begin
    #200000;
    fail("watchdog, the run is hung");
    $display("ARBITRATION FAIL");
    $fatal(1, "watchdog");
  end

  int core_edges = 0;

  always @(posedge clk_core)
    core_edges++;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    #(APB_PERIOD / 4.0);
    for (int waits = 0; pready !== 1'b1 && waits < 16; waits++) begin
      @(negedge pclk);
      #(APB_PERIOD / 4.0);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // case files
  logic [127:0] lines [MAX_LINES];
  int line_count = 0;
  string case_name = "";
  string fields [string];

  function automatic logic [63:0] field(string key);
    logic [63:0] number;
    if (!fields.exists(key) || $sscanf(fields[key], "%d", number) != 1) begin
      fail({case_name, ": no field ", key});
      return 0;
    end
    return number;
  endfunction

  function automatic logic [63:0] field_hex(string key);
    logic [63:0] number;
    if (!fields.exists(key) || $sscanf(fields[key], "%h", number) != 1) begin
      fail({case_name, ": no field ", key});
      return 0;
    end
    return number;
  endfunction

  task automatic load_case(string name);
    int handle;
    string text;
    string key;
    string value;

    case_name = name;
    fields.delete();
    line_count = 0;
    handle = $fopen({"tests/cases/", name, ".exp"}, "r");
    if (handle == 0) begin
      fail({"cannot open the expected file of ", name});
      return;
    end
    while ($fgets(text, handle) > 0)
      if ($sscanf(text, "%s = %s", key, value) == 2)
        fields[key] = value;
    $fclose(handle);
    handle = $fopen({"tests/cases/", name, ".smp"}, "r");
    if (handle == 0) begin
      fail({"cannot open the sample file of ", name});
      return;
    end
    while ($fgets(text, handle) > 0 && line_count < MAX_LINES)
      if (text.len() >= 32)
        line_count++;
    $fclose(handle);
    $readmemh({"tests/cases/", name, ".smp"}, lines, 0, line_count - 1);
    if (line_count != int'(field("lines")))
      fail($sformatf("%s: %0d sample lines, %0d expected", name, line_count, field("lines")));
  endtask

  // Every domain is reset, then the case's registers are written and the block enabled
  task automatic start_case(string name);
    load_case(name);
    smp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    smp_tvalid = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge pclk);
    @(negedge clk_smp);
    smp_rst_n = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4)
      @(negedge pclk);
    apb_write(12'h00C, field("leak_shift"));
    apb_write(12'h010, field("arm_segments") | field("arm_ratio") << 8);
    apb_write(12'h014, field("marker_own") | field("marker_coarse") << 8);
    apb_write(12'h018, field("streams_shift0") | field("streams_shift1") << 8 | field("streams_two") << 16);
    apb_write(12'h01C, field("holdoff"));
    apb_write(12'h020, field("weight_both_w0") | field("weight_both_w1") << 16);
    apb_write(12'h024, field("weight_one_w0") | field("weight_one_w1") << 16);
    apb_write(12'h004, 32'd1);
    repeat (20)
      @(negedge pclk);
  endtask

  // The stream ends early, as a gap, once stopping is set
  bit streaming = 1'b0;
  bit stopping = 1'b0;

  task automatic stream_case();
    streaming = 1'b1;
    for (int line = 0; line < line_count && !stopping; line++) begin
      @(negedge clk_smp);
      smp_tvalid = 1'b1;
      smp_tdata = lines[line];
    end
    @(negedge clk_smp);
    smp_tvalid = 1'b0;
    streaming = 1'b0;
  endtask

  // The next result packet, or none after PACKET_CYCLES
  task automatic take_packet(output bit taken, output logic [63:0] beat0, output logic [63:0] beat1);
    bit first_seen;
    first_seen = 1'b0;
    taken = 1'b0;
    beat0 = '0;
    beat1 = '0;
    for (int cycle = 0; cycle < PACKET_CYCLES && !taken; cycle++) begin
      @(negedge clk_core);
      if (res_tvalid === 1'b1 && res_tlast === 1'b0 && !first_seen) begin
        beat0 = res_tdata;
        first_seen = 1'b1;
      end else if (res_tvalid === 1'b1 && res_tlast === 1'b1 && first_seen) begin
        beat1 = res_tdata;
        taken = 1'b1;
      end
    end
  endtask

  // threshold schedule of every lane
  wire [3:0] segment_last = {
    dut.u_lane3.accumulator_valid && dut.u_lane3.accumulator_pair == 6'd63,
    dut.u_lane2.accumulator_valid && dut.u_lane2.accumulator_pair == 6'd63,
    dut.u_lane1.accumulator_valid && dut.u_lane1.accumulator_pair == 6'd63,
    dut.u_lane0.accumulator_valid && dut.u_lane0.accumulator_pair == 6'd63};
  wire [3:0] threshold_ready = {dut.u_lane3.u_timing.coarse_ready, dut.u_lane2.u_timing.coarse_ready,
                                dut.u_lane1.u_timing.coarse_ready, dut.u_lane0.u_timing.coarse_ready};
  logic [3:0] threshold_ready_before = '0;
  int segment_last_edge [4] = '{-1, -1, -1, -1};
  int wait_least = 1000;
  int wait_most = -1;
  int wait_count = 0;

  always @(negedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (core_rst_n !== 1'b1) begin
        segment_last_edge[lane] = -1;
      end else if (threshold_ready[lane] && !threshold_ready_before[lane] && segment_last_edge[lane] >= 0) begin
        if (core_edges - segment_last_edge[lane] < THRESHOLD_READY_FIRST
            || core_edges - segment_last_edge[lane] > THRESHOLD_READY_LAST)
          fail($sformatf("lane %0d: coarse threshold ready %0d cycles after the segment end", lane,
                         core_edges - segment_last_edge[lane]));
        if (core_edges - segment_last_edge[lane] < wait_least)
          wait_least = core_edges - segment_last_edge[lane];
        if (core_edges - segment_last_edge[lane] > wait_most)
          wait_most = core_edges - segment_last_edge[lane];
        wait_count++;
        segment_last_edge[lane] = -1;
      end
      if (core_rst_n === 1'b1 && segment_last[lane])
        segment_last_edge[lane] = core_edges;
    end
    threshold_ready_before = threshold_ready;
  end

  // A whole case with its own packet
  task automatic test_schedule(string name);
    bit taken;
    logic [63:0] beat0;
    logic [63:0] beat1;

    start_case(name);
    fork
      stream_case();
      begin
        take_packet(taken, beat0, beat1);
        if (!taken)
          fail({name, ": no packet"});
        else if (beat0 !== field_hex("packet0.beat0") || beat1 !== field_hex("packet0.beat1"))
          fail($sformatf("%s: packet %016h %016h, expected %016h %016h", name, beat0, beat1,
                         field_hex("packet0.beat0"), field_hex("packet0.beat1")));
        else
          $display("%s: packet %016h %016h as expected", name, beat0, beat1);
      end
    join
    $display("%s: coarse threshold ready %0d to %0d cycles after the segment end in %0d segments", name,
             wait_least, wait_most, wait_count);
    if (wait_most != THRESHOLD_READY_LAST)
      fail($sformatf("%s: the latest threshold came %0d cycles after the segment end, not %0d", name,
                     wait_most, THRESHOLD_READY_LAST));
  endtask

  // In simulation every FIFO delivers a beat in the same cycle, so no stimulus
  // gives the one-cycle skew between lanes that the crossing allows. Once the
  // preamble has armed the lanes and given them passes, the lane markers are
  // therefore forced at the sequencer's inputs for one cycle each. The segment
  // ends at cycle E in lane 0. The later marker by lane time finds its lane's
  // threshold at the earliest and pulses at E + 4. The earlier one waited in a
  // lane one cycle behind for a threshold at the latest, and pulses spread
  // cycles later. The packet must name the earlier one.
  wire [3:0] pass_start = {dut.u_lane3.pass_start[0], dut.u_lane2.pass_start[0], dut.u_lane1.pass_start[0],
                           dut.u_lane0.pass_start[0]};
  logic [3:0] forced_marker = '0;
  logic [63:0] forced_time = '0;

  task automatic test_arbitration(string name, int earlier_lane, int later_lane, int later_offset, int spread);
    int passes [4];
    int arrival [4];
    bit taken;
    logic [15:0] earlier_time;
    logic [15:0] later_time;
    logic [63:0] beat0;
    logic [63:0] beat1;

    start_case(name);
    stopping = 1'b0;
    fork
      stream_case();
      begin
        // armed lanes with timings and passes of stream 0
        for (int lane = 0; lane < 4; lane++) begin
          passes[lane] = 0;
          arrival[lane] = -1;
        end
        do begin
          @(negedge clk_core);
          for (int lane = 0; lane < 4; lane++)
            if (dut.lane_armed[lane] && dut.lane_timing[16 * lane + 7] && dut.u_seq.phase == 2'd1)
              passes[lane] += int'(pass_start[lane]);
            else
              passes[lane] = 0;
        end while (streaming && (passes[0] < ARBITRATION_PASSES || passes[1] < ARBITRATION_PASSES
                                 || passes[2] < ARBITRATION_PASSES || passes[3] < ARBITRATION_PASSES));

        // next segment end of lane 0
        while (streaming && !segment_last[0])
          @(negedge clk_core);
        earlier_time = dut.u_lane0.accumulator_time + 16'd2;
        later_time = earlier_time + 16'(later_offset);
        if (!streaming || dut.u_seq.phase != 2'd1 || dut.u_seq.marker_seen != 4'd0 || dut.lane_marker != 4'd0) begin
          fail({name, ": no armed search with passes before the case's own marker"});
        end else begin
          forced_time = dut.lane_marker_time;
          forced_time[16 * earlier_lane +: 16] = earlier_time;
          forced_time[16 * later_lane +: 16] = later_time;
          repeat (THRESHOLD_READY_FIRST + 1)
            @(negedge clk_core);
          for (int cycle = 0; cycle <= spread + 1; cycle++) begin
            if (cycle == 0 || cycle == spread) begin
              forced_marker = (cycle == 0 ? 4'(1 << later_lane) : 4'd0)
                              | (cycle == spread ? 4'(1 << earlier_lane) : 4'd0);
              force dut.lane_marker = forced_marker;
              force dut.lane_marker_stream = 4'd0;
              force dut.lane_marker_time = forced_time;
            end
            @(negedge clk_core);
            release dut.lane_marker;
            release dut.lane_marker_stream;
            release dut.lane_marker_time;
            for (int lane = 0; lane < 4; lane++)
              if (dut.u_seq.marker_seen[lane] && arrival[lane] < 0)
                arrival[lane] = core_edges;
          end
          if (arrival[earlier_lane] - arrival[later_lane] != spread)
            fail($sformatf("%s: lane %0d reached the sequencer %0d cycles after lane %0d, not %0d", name,
                           earlier_lane, arrival[earlier_lane] - arrival[later_lane], later_lane, spread));

          take_packet(taken, beat0, beat1);
          if (!taken)
            fail({name, ": no packet after the forced markers"});
          else if (beat0[33:32] !== 2'(earlier_lane) || beat0[34] !== 1'b0 || beat0[55:40] !== earlier_time)
            fail({$sformatf("%s: lane %0d at lane time %0d first, lane %0d at %0d %0d cycles later, ", name,
                            later_lane, later_time, earlier_lane, earlier_time, spread),
                  $sformatf("packet %016h %016h gives MARKER_LANE %0d MARKER_STREAM %0d MARKER_TIME %0d", beat0,
                            beat1, beat0[33:32], beat0[34], beat0[55:40])});
          else
            $display({$sformatf("%s: lane %0d at lane time %0d first, lane %0d at %0d %0d cycles later, ", name,
                                later_lane, later_time, earlier_lane, earlier_time, spread),
                      $sformatf("MARKER_LANE %0d MARKER_TIME %0d", beat0[33:32], beat0[55:40])});
        end
        stopping = 1'b1;
      end
    join
  endtask

  // +spread=N replaces the spreads of the forced markers
  initial begin
    int schedule_spread;
    int window_spread;

    schedule_spread = SCHEDULE_SPREAD;
    window_spread = WINDOW_SPREAD;
    if ($value$plusargs("spread=%d", schedule_spread))
      window_spread = schedule_spread;

    test_schedule("weak_stream0");
    test_arbitration("two_streams_0_96", 3, 0, 1, schedule_spread);
    test_arbitration("two_streams_0_96", 0, 2, 0, schedule_spread);
    test_arbitration("two_streams_0_96", 3, 0, 1, window_spread);

    if (errors == 0) begin
      $display("ARBITRATION PASS");
    end else begin
      $display("%0d errors", errors);
      $display("ARBITRATION FAIL");
      $error("ARBITRATION FAIL");
    end
    $finish;
  end

endmodule
