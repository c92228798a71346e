// Self-checking top-level testbench of meadowlark_sync, one run per +test=NAME
`timescale 1ns/1fs
module meadowlark_sync_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int MAX_LINES = 1 << 18;
  localparam int MAX_PACKETS = 32;
  localparam int RESET_CYCLES = 16;

  // A reset pin reaches the registers through a two-flop synchronizer and then
  // the registers' own synchronous reset, so outputs are judged from the third
  // edge of a reset on.
  localparam int RESET_LATENCY = 3;

  // At power-up a clock controller can keep its gate closed for the three edges
  // that its own registers take to settle, so the core outputs are judged from
  // the sixth edge of the first reset on
  localparam int POWER_UP_RESET_LATENCY = 6;

  // A domain leaves reset at the second edge of its clock that sees its pin high
  localparam int RELEASE_EDGES = 2;

  // After a gap the correlator holds its words back for 64 beats, so line 64 of a
  // case gives the restart word, at which the lanes start
  localparam int RESTART_WORD_LINE = 64;

  // The correlator word of a beat is written into its FIFO at the seventh
  // clk_smp edge after the one that takes the beat at the pins
  localparam int FIFO_WRITE_EDGES = 7;

  // Test-mode pins wait at least 16 cycles of each fast clock after a change
  localparam int TEST_PIN_CYCLES = 20;

  // Carrier offset
  localparam real PI = 3.14159265358979;
  localparam real SAMPLE_RATE = 1.76e9;
  localparam int OFFSET_PER_PPM = 1024;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_LEAK = 12'h00C;
  localparam logic [11:0] ADDRESS_LAST_OFFSET = 12'h028;
  localparam logic [11:0] ADDRESS_LAST_MARKER = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4D4C_5359;

  localparam int REGISTERS = 12;
  localparam logic [11:0] REGISTER_ADDRESS [REGISTERS] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C};
  localparam logic [31:0] REGISTER_RESET [REGISTERS] = '{
    32'h4D4C_5359, 32'h0000_0000, 32'h0000_0000, 32'h0000_0001, 32'h0000_2004, 32'h0000_8090,
    32'h0001_6000, 32'h0000_1000, 32'h2075_1F57, 32'h3EB7_40F5, 32'h0000_0000, 32'h0000_0000};
  localparam logic [31:0] REGISTER_WRITABLE [REGISTERS] = '{
    32'h0000_0000, 32'h0000_0001, 32'h0000_0000, 32'h0000_000F, 32'h0000_FF0F, 32'h0000_FFFF,
    32'h0001_7F7F, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0000};
  localparam int FIRST_CONFIGURATION = 3;
  localparam int LAST_CONFIGURATION = 9;

  // Ports
  logic clk_smp = 1'b0;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic smp_tvalid = 1'b0;
  logic [127:0] smp_tdata = '0;
  logic res_tready = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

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
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, with start phases chosen so that no two rising edges ever coincide.
  // The tester can hold pclk and scan_clk low, and they go on in phase.
  real smp_period = 1.1364;
  bit pclk_held = 1'b0;
  bit scan_clk_held = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", smp_period));
    fork
      begin
        #0.3;
        forever #(smp_period / 2.0) clk_smp = ~clk_smp;
      end
      begin
        #0.2503;
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
      end
      begin
        #1.7;
        forever #(APB_PERIOD / 2.0) pclk = ~pclk & ~pclk_held;
      end
      begin
        #3.1;
        forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk & ~scan_clk_held;
      end
    join_none
  end

  // Error log
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Watchdog
  real deadline = 200000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline) begin
        $display("ERROR at %0.3f ns: watchdog, the run is hung", $realtime);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
    end
  end

  // Case files
  string case_name = "";
  string fields [string];
  logic [127:0] lines [MAX_LINES];
  int line_count = 0;

  task automatic load_case(string name);
    int handle;
    string text;
    string key;
    string value;
    string path;

    case_name = name;
    fields.delete();
    path = {"tests/cases/", name, ".exp"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      line_count = 0;
      return;
    end
    while ($fgets(text, handle) > 0)
      if ($sscanf(text, "%s = %s", key, value) == 2)
        fields[key] = value;
    $fclose(handle);

    path = {"tests/cases/", name, ".smp"};
    handle = $fopen(path, "r");
    line_count = 0;
    if (handle == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(text, handle) > 0)
      if (text.len() >= 32)
        line_count++;
    $fclose(handle);
    if (line_count > MAX_LINES) begin
      fail($sformatf("%s has %0d lines, more than the bench holds", path, line_count));
      line_count = MAX_LINES;
    end
    if (line_count > 0)
      $readmemh(path, lines, 0, line_count - 1);
    if (has_field("lines") && field_number("lines") != line_count)
      fail($sformatf("%s: %0d sample lines where the expected file gives %0d", name, line_count,
                     field_number("lines")));
  endtask

  function automatic bit has_field(string key);
    return fields.exists(key);
  endfunction

  function automatic longint field_number(string key);
    longint number;
    if (!fields.exists(key)) begin
      fail({case_name, ": no field ", key});
      return 0;
    end
    if ($sscanf(fields[key], "%d", number) != 1)
      fail({case_name, ": field ", key, " is not a number"});
    return number;
  endfunction

  function automatic logic [63:0] field_hex(string key);
    logic [63:0] number;
    if (!fields.exists(key)) begin
      fail({case_name, ": no field ", key});
      return '0;
    end
    if ($sscanf(fields[key], "%h", number) != 1)
      fail({case_name, ": field ", key, " is not hexadecimal"});
    return number;
  endfunction

  function automatic real field_real(string key);
    real number;
    if (!fields.exists(key)) begin
      fail({case_name, ": no field ", key});
      return 0.0;
    end
    if ($sscanf(fields[key], "%f", number) != 1)
      fail({case_name, ": field ", key, " is not a number"});
    return number;
  endfunction

  function automatic longint field_or(string key, longint otherwise);
    return fields.exists(key) ? field_number(key) : otherwise;
  endfunction

  // Registers of a case, from its own keys under the given prefix
  logic [31:0] configuration [REGISTERS];

  function automatic void case_configuration(string prefix);
    for (int r = 0; r < REGISTERS; r++)
      configuration[r] = REGISTER_RESET[r];
    configuration[3] = 32'(field_or({prefix, "leak_shift"}, REGISTER_RESET[3][3:0]));
    configuration[4] = 32'(field_or({prefix, "arm_segments"}, REGISTER_RESET[4][3:0]))
                     | 32'(field_or({prefix, "arm_ratio"}, REGISTER_RESET[4][15:8])) << 8;
    configuration[5] = 32'(field_or({prefix, "marker_own"}, REGISTER_RESET[5][7:0]))
                     | 32'(field_or({prefix, "marker_coarse"}, REGISTER_RESET[5][15:8])) << 8;
    configuration[6] = 32'(field_or({prefix, "streams_shift0"}, REGISTER_RESET[6][6:0]))
                     | 32'(field_or({prefix, "streams_shift1"}, REGISTER_RESET[6][14:8])) << 8
                     | 32'(field_or({prefix, "streams_two"}, REGISTER_RESET[6][16])) << 16;
    configuration[7] = 32'(field_or({prefix, "holdoff"}, REGISTER_RESET[7][15:0]));
    configuration[8] = 32'(field_or({prefix, "weight_both_w0"}, REGISTER_RESET[8][15:0]))
                     | 32'(field_or({prefix, "weight_both_w1"}, REGISTER_RESET[8][31:16])) << 16;
    configuration[9] = 32'(field_or({prefix, "weight_one_w0"}, REGISTER_RESET[9][15:0]))
                     | 32'(field_or({prefix, "weight_one_w1"}, REGISTER_RESET[9][31:16])) << 16;
  endfunction

  // APB3 master. Signals change at the falling edge of pclk, and the response is
  // judged in the second half of the access phase. A transfer can also release
  // presetn a given number of cycles before its setup phase.
  bit apb_busy = 1'b0;
  bit apb_open = 1'b0;
  int apb_release_edges = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error,
                              input bit keep_open = 1'b0, input int release_cycles = -1,
                              input int expected_waits = 0);
    int waits;

    if (!apb_open) begin
      while (apb_busy)
        @(negedge pclk);
      apb_busy = 1'b1;
      @(negedge pclk);
    end
    if (release_cycles >= 0) begin
      presetn = 1'b1;
      repeat (release_cycles)
        @(negedge pclk);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? write_data : 32'hA5C3_5A3C;

    @(negedge pclk);
    penable = 1'b1;
    #(APB_PERIOD / 4.0);
    waits = 0;
    while (pready !== 1'b1 && waits < 16) begin
      @(negedge pclk);
      #(APB_PERIOD / 4.0);
      waits++;
    end
    if (waits != expected_waits)
      fail($sformatf("APB access to %03h: %0d wait states, expected %0d", address, waits, expected_waits));
    read_data = prdata;
    error = pslverr;
    if (pslverr !== 1'b0 && pslverr !== 1'b1)
      fail($sformatf("APB access to %03h: pslverr unknown", address));
    if (!write && pslverr === 1'b0 && $isunknown(prdata))
      fail($sformatf("APB read of %03h: prdata unknown", address));

    @(negedge pclk);
    if (keep_open) begin
      apb_open = 1'b1;
    end else begin
      psel = 1'b0;
      penable = 1'b0;
      apb_open = 1'b0;
      apb_busy = 1'b0;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit expect_error = 1'b0, input bit keep_open = 1'b0);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error, keep_open);
    if (error !== expect_error)
      fail($sformatf("write of %08h to %03h: pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input bit expect_error = 1'b0);
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error !== expect_error)
      fail($sformatf("read of %03h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
  endtask

  function automatic logic [31:0] status_field(logic [31:0] status, int high, int low);
    return (status >> low) & ((32'd1 << (high - low + 1)) - 1);
  endfunction

  task automatic wait_running(input bit running);
    logic [31:0] status;
    int reads = 0;
    do begin
      read_register(ADDRESS_STATUS, status);
      reads++;
    end while (status[0] !== running && reads < 40);
    if (status[0] !== running)
      fail($sformatf("STATUS.RUNNING stays %b after %0d reads", status[0], reads));
  endtask

  task automatic program_configuration();
    for (int r = FIRST_CONFIGURATION; r <= LAST_CONFIGURATION; r++) begin
      write_register(REGISTER_ADDRESS[r], configuration[r]);
      check_register(REGISTER_ADDRESS[r], configuration[r] & REGISTER_WRITABLE[r]);
    end
  endtask

  // Reads of LAST_MARKER, LAST_OFFSET and ID, the first with its setup phase in
  // the first pclk cycle after the given time
  task automatic read_id_after(input realtime moment);
    logic [31:0] data;
    int index;
    while (apb_busy)
      @(negedge pclk);
    if ($realtime > moment + APB_PERIOD)
      fail("the bus was busy in the first cycle after a reset");
    read_snapshot_word(1'b1, data, index);
    read_snapshot_word(1'b0, data, index);
    read_register(ADDRESS_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h in the first access after a reset", data));
  endtask

  // pready low from the fall of presetn on. The bench drops presetn at a falling
  // edge of pclk, so this is judged at the rising edges to avoid a race.
  always @(posedge pclk) begin
    if (presetn === 1'b0 && pready !== 1'b0)
      fail($sformatf("pready %b during presetn", pready));
    apb_release_edges = presetn ? apb_release_edges + 1 : 0;
  end

  // pready low up to the release edge, except in test mode, which bypasses the synchronizer
  always @(negedge pclk) begin
    if (presetn === 1'b1 && scan_mode === 1'b0 && apb_release_edges < RELEASE_EDGES && pready !== 1'b0)
      fail($sformatf("pready %b at release edge %0d of presetn", pready, apb_release_edges + 1));
  end

  // Sample stream
  int driven_line = -1;
  bit smp_release_pending = 1'b0;
  logic [31:0] filler_state = 32'h1234_5678;

  function automatic logic [127:0] filler();
    logic [127:0] value;
    for (int word = 0; word < 4; word++) begin
      filler_state ^= filler_state << 13;
      filler_state ^= filler_state >> 17;
      filler_state ^= filler_state << 5;
      value[32 * word +: 32] = filler_state;
    end
    return value;
  endfunction

  // Beats at the ports and the edges that take the last STF samples
  int core_edges = 0;
  bit measuring = 1'b0;
  longint measured_cycles = 0;
  longint measured_beats = 0;
  int stf_packet [int];
  int stf_edge [MAX_PACKETS];

  always @(posedge clk_core)
    core_edges++;

  always @(posedge clk_smp) begin
    if (measuring) begin
      measured_cycles++;
      if (smp_tvalid === 1'b1)
        measured_beats++;
    end
    if (smp_tvalid === 1'b1 && smp_rst_n === 1'b1 && stf_packet.exists(driven_line))
      stf_edge[stf_packet[driven_line]] = core_edges;
  end

  task automatic drive_line(int line);
    @(negedge clk_smp);
    if (smp_release_pending) begin
      smp_rst_n = 1'b1;
      smp_release_pending = 1'b0;
      fork
        begin
          repeat (RELEASE_EDGES)
            @(posedge clk_smp);
          read_id_after($realtime);
        end
      join_none
    end
    smp_tvalid = 1'b1;
    smp_tdata = lines[line];
    driven_line = line;
    measuring = 1'b1;
  endtask

  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_smp);
      smp_tvalid = 1'b0;
      smp_tdata = filler();
      driven_line = -1;
    end
  endtask

  // valid beats of filler, then a gap
  task automatic drive_noise(int beats);
    repeat (beats) begin
      @(negedge clk_smp);
      smp_tvalid = 1'b1;
      smp_tdata = filler();
      driven_line = -1;
    end
    drive_idle(1);
  endtask

  // Expected packets. The model is bit-accurate, so a packet must match it
  // exactly. A case may allow OFFSET a tolerance in its own units with
  // packetN.offset_tolerance.
  int expected_count = 0;
  logic [63:0] expected_beat0 [MAX_PACKETS];
  logic [63:0] expected_beat1 [MAX_PACKETS];
  bit expected_dropped [MAX_PACKETS];
  int offset_tolerance [MAX_PACKETS];
  int next_expected = 0;
  int received_count = 0;
  int handed_since_core_reset = 0;
  bit two_streams = 1'b1;
  logic [63:0] last_beat0 = '0;
  int latency_worst = -1;
  int latency_measured = 0;

  // A test may move lane time 0 of a case by whole segments, or turn its
  // samples by a further carrier offset. A turned case is judged against the
  // truth, with OFFSET within 1 ppm.
  int origin_moved = 0;
  real turned_ppm = 0.0;
  localparam int TURNED_OFFSET_TOLERANCE = OFFSET_PER_PPM;

  task automatic load_expected();
    string prefix;
    expected_count = int'(field_number("packets"));
    if (expected_count > MAX_PACKETS) begin
      fail($sformatf("%s expects %0d packets, more than the bench holds", case_name, expected_count));
      expected_count = MAX_PACKETS;
    end
    stf_packet.delete();
    for (int p = 0; p < expected_count; p++) begin
      prefix = $sformatf("packet%0d.", p);
      expected_beat0[p] = field_hex({prefix, "beat0"});
      expected_beat1[p] = field_hex({prefix, "beat1"});
      expected_dropped[p] = field_or({prefix, "dropped"}, 0) != 0;
      offset_tolerance[p] = int'(field_or({prefix, "offset_tolerance"}, 0));
      stf_edge[p] = -1;
      if (has_field({prefix, "stf_last_beat"}))
        stf_packet[int'(field_number({prefix, "stf_last_beat"}))] = p;
    end
    next_expected = 0;
    received_count = 0;
  endtask

  function automatic void check_packet_fields(logic [63:0] beat0, logic [63:0] beat1);
    logic [3:0] lanes_used;
    logic [1:0] channel_valid;
    logic [1:0] marker_lane;
    logic marker_stream;

    lanes_used = beat0[30:27];
    channel_valid = beat0[26:25];
    marker_lane = beat0[33:32];
    marker_stream = beat0[34];
    if (beat0[31] !== 1'b0 || beat0[39:35] !== 5'd0)
      fail($sformatf("reserved bits of beat 0 set: %016h", beat0));
    if (!beat0[24] && beat0[23:0] !== 24'd0)
      fail($sformatf("OFFSET %06h without OFFSET_VALID", beat0[23:0]));
    if (beat0[24] !== (|channel_valid))
      fail($sformatf("OFFSET_VALID %b with CHANNEL_VALID %b", beat0[24], channel_valid));
    if (channel_valid !== {|lanes_used[3:2], |lanes_used[1:0]})
      fail($sformatf("CHANNEL_VALID %b with LANES_USED %b", channel_valid, lanes_used));
    if (!beat1[16 * marker_lane + 8 * marker_stream + 7])
      fail($sformatf("the marking lane %0d stream %0d has no valid timing", marker_lane, marker_stream));
    else if (beat1[16 * marker_lane + 8 * marker_stream +: 7] !== beat0[46:40])
      fail($sformatf("MARKER_TIME %0d does not lie on the marking stream's timing lag %0d", beat0[55:40],
                     beat1[16 * marker_lane + 8 * marker_stream +: 7]));
    if (!two_streams)
      for (int lane = 0; lane < 4; lane++)
        if (beat1[16 * lane + 15])
          fail($sformatf("lane %0d reports a timing for stream 1, which is not enabled", lane));
  endfunction

  // The case files also give the true timing of every stream that was sent and
  // the lane time C of the CEF start. A stream with shift cs and path delay p
  // shows Gb responses at its own lag only at C - 129 + cs + p, C - 1 + cs + p
  // and C + 127 + cs + p, so the marker must lie on one of them for a stream that
  // is present. With one stream sent and TWO set, the specification allows that
  // stream to carry either label.
  function automatic void check_against_truth(int p, logic [63:0] beat0, logic [63:0] beat1);
    string prefix;
    int source;
    bit present [2];
    int shift [2];
    int delay [2];
    int truth [2];
    bit found;
    logic [15:0] distance;
    logic [6:0] lag [2];
    bit valid [2];

    prefix = $sformatf("packet%0d.", p);
    source = int'(field_number({prefix, "preamble"}));
    for (int s = 0; s < 2; s++) begin
      present[s] = has_field($sformatf("preamble%0d.stream%0d_shift", source, s));
      shift[s] = present[s] ? int'(field_number($sformatf("preamble%0d.stream%0d_shift", source, s))) : 0;
      delay[s] = int'(field_or($sformatf("preamble%0d.stream%0d_delay", source, s), 0));
    end

    for (int lane = 0; lane < 4; lane++) begin
      for (int s = 0; s < 2; s++) begin
        lag[s] = beat1[16 * lane + 8 * s +: 7];
        valid[s] = beat1[16 * lane + 8 * s + 7];
        truth[s] = present[s] ? int'(field_number($sformatf("%strue_timing_lane%0d_stream%0d", prefix, lane, s))) : -1;
      end
      if (!valid[0] && !valid[1])
        continue;
      for (int s = 0; s < 2; s++) begin
        if (!present[s])
          continue;
        if (present[0] && present[1])
          found = valid[s] && lag[s] == truth[s];
        else
          found = (valid[0] && lag[0] == truth[s]) || (valid[1] && lag[1] == truth[s]);
        if (!found)
          fail($sformatf("%s packet %0d: lane %0d reports timings %0d and %0d, stream %0d was sent at lag %0d",
                         case_name, p, lane, lag[0], lag[1], s, truth[s]));
      end
    end

    found = 1'b0;
    for (int s = 0; s < 2; s++) begin
      distance = beat0[55:40] - 16'(field_number({prefix, "cef_start_lane_time"}) - 2 * origin_moved)
                 - 16'(shift[s] + delay[s]);
      if (present[s] && ($signed(distance) == -129 || $signed(distance) == -1 || $signed(distance) == 127))
        found = 1'b1;
    end
    if (!found)
      fail($sformatf("%s packet %0d: MARKER_TIME %0d is on no Gb response of a stream sent with the CEF at %0d",
                     case_name, p, beat0[55:40], field_number({prefix, "cef_start_lane_time"})));
  endfunction

  task automatic take_packet(logic [63:0] beat0, logic [63:0] beat1, int edge_count);
    int p;
    logic [63:0] expected0;
    int offset_error;

    received_count++;
    check_packet_fields(beat0, beat1);
    if (beat0[63:56] !== 8'(handed_since_core_reset))
      fail($sformatf("SEQUENCE %0d where %0d packets were sent since the core reset",
                     beat0[63:56], handed_since_core_reset));
    handed_since_core_reset++;
    last_beat0 = beat0;

    while (next_expected < expected_count && expected_dropped[next_expected])
      next_expected++;
    if (next_expected >= expected_count) begin
      fail($sformatf("%s: unexpected packet %016h %016h", case_name, beat0, beat1));
      return;
    end
    p = next_expected;
    next_expected++;

    // The model numbers dropped results too, so a case that drops one gives the
    // SEQUENCE of the port separately
    expected0 = expected_beat0[p];
    if (has_field($sformatf("packet%0d.port_sequence", p)))
      expected0[63:56] = 8'(field_number($sformatf("packet%0d.port_sequence", p)));
    expected0[55:40] = expected0[55:40] - 16'(2 * origin_moved);
    if (turned_ppm != 0.0) begin
      offset_error = int'($signed(beat0[23:0]))
                     - $rtoi((field_real("true_offset_ppm") + turned_ppm) * OFFSET_PER_PPM);
      if (beat0[30:24] !== expected0[30:24])
        fail($sformatf("%s turned by %0.1f ppm, packet %0d: %016h, expected the lanes and channels of %016h",
                       case_name, turned_ppm, p, beat0, expected0));
      if (offset_error > TURNED_OFFSET_TOLERANCE || offset_error < -TURNED_OFFSET_TOLERANCE)
        fail($sformatf("%s turned by %0.1f ppm, packet %0d: OFFSET %0d lies %0d from the truth", case_name,
                       turned_ppm, p, $signed(beat0[23:0]), offset_error));
      $display("%s turned by %0.1f ppm, packet %0d: %016h %016h, OFFSET %0d from the truth", case_name,
               turned_ppm, p, beat0, beat1, offset_error);
    end else begin
      offset_error = int'($signed(beat0[23:0])) - int'($signed(expected0[23:0]));
      if (beat0[63:24] !== expected0[63:24] || beat1 !== expected_beat1[p]
          || offset_error > offset_tolerance[p] || offset_error < -offset_tolerance[p])
        fail($sformatf("%s packet %0d: %016h %016h, expected %016h %016h", case_name, p, beat0, beat1,
                       expected0, expected_beat1[p]));
      else
        $display("%s packet %0d: %016h %016h as expected", case_name, p, beat0, beat1);
    end
    check_against_truth(p, beat0, beat1);

    if (stf_edge[p] >= 0) begin
      latency_measured++;
      $display("%s packet %0d: %0d clk_core cycles from the last STF sample", case_name, p,
               edge_count - stf_edge[p]);
      if (edge_count - stf_edge[p] > latency_worst)
        latency_worst = edge_count - stf_edge[p];
    end
  endtask

  // Ready patterns of the result-stream stretches. The seeded pattern has its own
  // generator, so a run repeats whatever seeds the simulator's $urandom.
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_SEEDED = 2;
  localparam logic [31:0] READY_SEED = 32'h5EED_0001;
  int ready_mode = READY_HIGH;
  bit ready_level = 1'b0;
  logic [31:0] ready_random = READY_SEED;
  int ready_low_left = 0;

  // About half the cycles high, and one cycle in 32 starts 2 to 17 low cycles
  function automatic bit seeded_ready();
    ready_random ^= ready_random << 13;
    ready_random ^= ready_random >> 17;
    ready_random ^= ready_random << 5;
    if (ready_low_left > 0) begin
      ready_low_left--;
      return 1'b0;
    end
    if (ready_random[31:27] == 5'd0) begin
      ready_low_left = 1 + int'(ready_random[3:0]);
      return 1'b0;
    end
    return ready_random[16];
  endfunction

  // Result stream. Outputs are judged at the falling edge of clk_core, where the
  // beat of the last rising edge stands, and res_tready is set there for the
  // next rising edge. A test of the test modes stops this watch and drives
  // res_tready itself.
  int core_reset_edges = 0;
  int core_release_edges = 0;
  bit core_power_up = 1'b1;
  bit ready_pattern = 1'b0;
  bit hold_ready_low = 1'b0;
  bit hold_second_beat = 1'b0;
  logic [15:0] ready_state = 16'hACE1;
  bit watching_results = 1'b1;
  bit second_beat = 1'b0;
  logic [63:0] first_beat = '0;
  bit waiting = 1'b0;
  logic [63:0] waiting_data = '0;
  logic waiting_last = 1'b0;
  longint waiting_cycles = 0;

  always @(posedge clk_core) begin
    if (core_rst_n) begin
      core_reset_edges = 0;
      core_release_edges++;
      core_power_up = 1'b0;
    end else begin
      core_reset_edges++;
      core_release_edges = 0;
    end
  end

  function automatic bit next_ready();
    if (hold_ready_low)
      return 1'b0;
    if (hold_second_beat && second_beat)
      return 1'b0;
    if (ready_mode == READY_TOGGLE) begin
      ready_level = !ready_level;
      return ready_level;
    end
    if (ready_mode == READY_SEEDED)
      return seeded_ready();
    if (!ready_pattern)
      return 1'b1;
    ready_state = {ready_state[14:0], ready_state[15] ^ ready_state[13] ^ ready_state[12] ^ ready_state[10]};
    return ready_state[1:0] != 2'b00;
  endfunction

  always @(negedge clk_core iff watching_results) begin
    if (core_reset_edges >= (core_power_up ? POWER_UP_RESET_LATENCY : RESET_LATENCY)) begin
      if (res_tvalid !== 1'b0)
        fail("res_tvalid not low during core_rst_n");
      if (res_tlast !== 1'b0)
        fail("res_tlast not low during core_rst_n");
    end
    if (core_rst_n && core_release_edges <= 8 && res_tvalid !== 1'b0)
      fail("res_tvalid high right after core_rst_n");

    if (core_reset_edges != 0) begin
      second_beat = 1'b0;
      waiting = 1'b0;
      handed_since_core_reset = 0;
    end else if (waiting && (res_tvalid !== 1'b1 || res_tdata !== waiting_data || res_tlast !== waiting_last)) begin
      fail($sformatf("result beat %016h changed to %016h (valid %b) before res_tready", waiting_data, res_tdata,
                     res_tvalid));
      waiting = 1'b0;
    end

    res_tready = next_ready();

    if (core_reset_edges == 0 && res_tvalid !== 1'b0) begin
      if (res_tvalid !== 1'b1)
        fail("res_tvalid unknown");
      else if ($isunknown(res_tdata) || $isunknown(res_tlast))
        fail("result beat unknown while res_tvalid is high");
      else begin
        if (res_tlast !== second_beat)
          fail($sformatf("res_tlast %b on beat %0d of a packet", res_tlast, second_beat));
        if (res_tready) begin
          waiting = 1'b0;
          if (!second_beat) begin
            first_beat = res_tdata;
            second_beat = 1'b1;
          end else begin
            second_beat = 1'b0;
            take_packet(first_beat, res_tdata, core_edges + 1);
          end
        end else begin
          if (!waiting)
            waiting_cycles = 0;
          waiting = 1'b1;
          waiting_data = res_tdata;
          waiting_last = res_tlast;
          waiting_cycles++;
        end
      end
    end else begin
      waiting = 1'b0;
    end
  end

  // AXI4-Stream: a beat stays until it is taken
  assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
                   res_tvalid && !res_tready |=> res_tvalid && $stable(res_tdata) && $stable(res_tlast))
    else fail("result beat not held while res_tready was low");

  // Status snapshot of the last packet. The bench keeps every snapshot that the
  // ports show: zero from each core-domain reset, and the beat 0 of each packet
  // from its first offer. A read of LAST_MARKER or LAST_OFFSET must give the word
  // of one snapshot that stood in the SNAPSHOT_AGE pclk edges before it, and
  // never one older than an earlier read gave.

  // The interface allows a snapshot about 10 pclk cycles old. A packet is handed
  // over a few clk_core cycles before its beat 0 is offered, and a read gives
  // the word of the edge that opens its access phase, so we allow 12 edges from
  // the offer, or from the end of a core-domain reset or presetn, to that edge.
  localparam int SNAPSHOT_AGE = 12;

  // Pairs of reads after each packet or reset, more than SNAPSHOT_AGE edges
  localparam int FOLLOW_PAIRS = 8;

  int pclk_edges = 0;
  logic [31:0] snapshot_marker [$];
  logic [31:0] snapshot_offset [$];
  int snapshot_from [$];
  int snapshot_due [$];
  int last_snapshot_read = -1;
  int copy_release_edge = 0;
  bit copy_refreshed = 1'b1;
  int presetn_high_edges = 0;
  int reset_release_edge = 0;
  bit core_reset_seen = 1'b0;
  bit offer_seen = 1'b0;
  int follow_queue [$];
  bit following = 1'b0;
  int packets_followed = 0;
  int snapshot_stale_worst = 0;

  function automatic logic [31:0] marker_word(logic [63:0] beat0);
    return {beat0[63:56], 5'd0, beat0[34:32], beat0[55:40]};
  endfunction

  // SEQUENCE in 31:24 covers bit 24, where release 1.0 showed OFFSET_VALID
  function automatic logic [31:0] offset_word(logic [63:0] beat0);
    return {beat0[63:56], beat0[23:0]};
  endfunction

  function automatic void add_snapshot(logic [31:0] marker, logic [31:0] offset, int due);
    snapshot_marker.push_back(marker);
    snapshot_offset.push_back(offset);
    snapshot_from.push_back(pclk_edges);
    snapshot_due.push_back(due);
  endfunction

  initial
    add_snapshot('0, '0, 0);

  always @(posedge smp_rst_n or posedge core_rst_n or posedge presetn)
    reset_release_edge = pclk_edges;

  // presetn clears the register domain's copy, and a new snapshot must follow
  always @(posedge pclk) begin
    pclk_edges++;
    if (presetn !== 1'b1) begin
      presetn_high_edges = 0;
      copy_refreshed = 1'b0;
      last_snapshot_read = -1;
    end else begin
      presetn_high_edges++;
      if (presetn_high_edges == RELEASE_EDGES) begin
        copy_release_edge = pclk_edges;
        follow_queue.push_back(snapshot_due.size() - 1);
      end
    end
  end

  // Core resets and packets, judged once res_tready is set for the next edge
  always @(negedge clk_core) begin
    #(CORE_PERIOD / 4.0);
    if (core_rst_n === 1'b0 && !core_reset_seen) begin
      add_snapshot('0, '0, 1 << 30);
      core_reset_seen = 1'b1;
    end else if (core_rst_n === 1'b1 && core_reset_seen) begin
      snapshot_due[snapshot_due.size() - 1] = pclk_edges;
      follow_queue.push_back(snapshot_due.size() - 1);
      core_reset_seen = 1'b0;
    end
    if (core_rst_n === 1'b1 && res_tvalid === 1'b1 && res_tlast === 1'b0) begin
      if (!offer_seen)
        add_snapshot(marker_word(res_tdata), offset_word(res_tdata), pclk_edges);
      offer_seen = 1'b1;
    end else begin
      offer_seen = 1'b0;
    end
    if (core_rst_n === 1'b1 && res_tvalid === 1'b1 && res_tready === 1'b1 && res_tlast === 1'b1)
      follow_queue.push_back(snapshot_due.size() - 1);
  end

  // The newest snapshot that a word of LAST_MARKER or LAST_OFFSET, read at the
  // given edge, matches: -1 for none, -2 for the copy that presetn cleared
  function automatic void judge_snapshot_word(bit marker, logic [31:0] word, int taken, output int index);
    int newest;
    string name;

    name = marker ? "LAST_MARKER" : "LAST_OFFSET";
    index = -1;
    newest = snapshot_due.size() - 1;
    for (int i = newest; i >= 0 && index < 0; i--) begin
      if (i < newest && snapshot_due[i + 1] + SNAPSHOT_AGE < taken)
        break;
      if (snapshot_from[i] <= taken && word === (marker ? snapshot_marker[i] : snapshot_offset[i]))
        index = i;
    end
    if (index < 0 && word === '0 && !copy_refreshed && taken <= copy_release_edge + SNAPSHOT_AGE)
      index = -2;

    // the latest edge at which a superseded snapshot was still read
    if (index == -2 && taken - copy_release_edge > snapshot_stale_worst)
      snapshot_stale_worst = taken - copy_release_edge;
    if (index >= 0 && index < newest && taken - snapshot_due[index + 1] > snapshot_stale_worst)
      snapshot_stale_worst = taken - snapshot_due[index + 1];

    if (index == -1)
      fail($sformatf("%s reads %08h, the word of no snapshot of the last %0d pclk edges (newest %08h)", name,
                     word, SNAPSHOT_AGE, marker ? snapshot_marker[newest] : snapshot_offset[newest]));
    if (index >= 0) begin
      if (index < last_snapshot_read)
        fail($sformatf("%s reads %08h, a snapshot older than an earlier read gave (%08h %08h)", name, word,
                       snapshot_marker[last_snapshot_read], snapshot_offset[last_snapshot_read]));
      else
        last_snapshot_read = index;
      copy_refreshed = 1'b1;
    end
  endfunction

  task automatic read_snapshot_word(input bit marker, output logic [31:0] word, output int index);
    logic error;

    // apb_transfer skips its own wait while another process keeps a transfer open
    while (apb_busy)
      @(negedge pclk);
    apb_transfer(1'b0, marker ? ADDRESS_LAST_MARKER : ADDRESS_LAST_OFFSET, '0, word, error);
    if (error !== 1'b0)
      fail($sformatf("read of %s: pslverr %b", marker ? "LAST_MARKER" : "LAST_OFFSET", error));
    judge_snapshot_word(marker, word, pclk_edges - 1, index);
  endtask

  // Both words after each packet and each reset, until they show its snapshot
  initial begin
    int target;
    int marker_index;
    int offset_index;
    int pairs;
    logic [31:0] marker;
    logic [31:0] offset;

    forever begin
      while (follow_queue.size() == 0)
        @(negedge pclk);
      following = 1'b1;
      target = follow_queue.pop_front();
      pairs = 0;
      do begin
        // the first cycles after a reset are left to the bench's own reads
        while (smp_rst_n !== 1'b1 || core_rst_n !== 1'b1 || presetn !== 1'b1 || smp_release_pending
               || pclk_edges < reset_release_edge + 4)
          @(negedge pclk);
        read_snapshot_word(1'b1, marker, marker_index);
        read_snapshot_word(1'b0, offset, offset_index);
        pairs++;
      end while ((marker_index < target || offset_index < target) && pairs < FOLLOW_PAIRS);
      if (marker_index < target || offset_index < target)
        fail($sformatf("LAST_MARKER %08h and LAST_OFFSET %08h after %0d pairs of reads, expected %08h %08h",
                       marker, offset, pairs, snapshot_marker[target], snapshot_offset[target]));
      else if (snapshot_marker[target] !== '0)
        packets_followed++;
      following = 1'b0;
    end
  end

  // Outstanding reads after a packet or reset, before the next reset or the verdict
  task automatic wait_snapshot_checks();
    while (following || follow_queue.size() != 0)
      @(negedge pclk);
  endtask

  // Reads of LAST_MARKER, LAST_OFFSET and LAST_MARKER again while
  // stretch_reading is set. Each word alone must be one whole snapshot. Where
  // both LAST_MARKER reads show the same snapshot, no update came between them,
  // so LAST_OFFSET must show that snapshot too.
  bit stretch_reading = 1'b0;

  task automatic snapshot_stretch(string name);
    int first;
    int middle;
    int last;
    logic [31:0] word;
    logic [31:0] offset;
    int start;
    int triples;
    int pairs;
    int missed;
    bit shown [int];

    start = snapshot_due.size();
    triples = 0;
    pairs = 0;
    while (stretch_reading) begin
      read_snapshot_word(1'b1, word, first);
      read_snapshot_word(1'b0, offset, middle);
      read_snapshot_word(1'b1, word, last);
      triples++;
      if (first >= 0 && last == first) begin
        pairs++;
        shown[first] = 1'b1;
        if (offset !== snapshot_offset[first])
          fail($sformatf("%s: LAST_OFFSET %08h between two reads of LAST_MARKER %08h, expected %08h", name,
                         offset, snapshot_marker[first], snapshot_offset[first]));
      end
    end

    missed = 0;
    for (int i = start; i < snapshot_due.size(); i++)
      if (!shown.exists(i)) begin
        missed++;
        fail($sformatf("%s: the snapshot of the packet with SEQUENCE %0d was never read as a pair", name,
                       snapshot_marker[i][31:24]));
      end
    $display("%s: %0d reads of LAST_MARKER, LAST_OFFSET and LAST_MARKER, %0d whole pairs, %0d of %0d packets read",
             name, triples, pairs, snapshot_due.size() - start - missed, snapshot_due.size() - start);
    if (snapshot_due.size() - start < 6)
      fail($sformatf("%s: %0d packets during the reads, too few", name, snapshot_due.size() - start));
  endtask

  // Resets of the case's disturbances
  task automatic core_reset_pulse(int cycles);
    @(negedge clk_core);
    core_rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (RELEASE_EDGES)
      @(posedge clk_core);
    read_id_after($realtime);
  endtask

  // presetn while test mode holds the fast clocks, and ENABLE set again before they
  // run. The core never sees ENABLE low, so it keeps its configuration copies.
  task automatic register_reset_held();
    change_test_pins(1'b1, 1'b0);
    pclk_held = 1'b0;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge pclk);
    presetn = 1'b1;
    check_register(ADDRESS_LEAK, REGISTER_RESET[3]);
    write_register(ADDRESS_CTRL, 32'd1);
    change_test_pins(1'b0, 1'b0);
    pclk_held = 1'b0;
    scan_clk_held = 1'b0;
  endtask

  task automatic reset_all();
    wait_snapshot_checks();
    smp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    smp_tvalid = 1'b0;
    driven_line = -1;
    psel = 1'b0;
    penable = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge pclk);

    // A write while presetn is low must leave no trace
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = ADDRESS_LEAK;
    pwdata = 32'h0000_000B;
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    repeat (RESET_LATENCY)
      @(negedge pclk);

    @(negedge clk_smp);
    smp_rst_n = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    apb_reset_release(0);
  endtask

  // presetn rises setup_cycles cycles before the setup phase of a LAST_MARKER
  // read, which LAST_OFFSET and ID reads follow. With 0 the first read waits
  // until the register domain leaves reset. With 1 its access phase, and with 2
  // its setup phase, is the first cycle after that. An access phase in that
  // cycle still finds the snapshot copy at its reset value.
  task automatic apb_reset_release(int setup_cycles);
    logic [31:0] data;
    logic error;
    int index;
    while (apb_busy)
      @(negedge pclk);
    apb_transfer(1'b0, ADDRESS_LAST_MARKER, '0, data, error, 1'b0, setup_cycles, setup_cycles == 0 ? 1 : 0);
    if (error !== 1'b0 || (setup_cycles < 2 && data !== '0))
      fail($sformatf("first access after presetn: LAST_MARKER %08h, pslverr %b", data, error));
    judge_snapshot_word(1'b1, data, pclk_edges - 1, index);
    read_snapshot_word(1'b0, data, index);
    read_register(ADDRESS_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h after presetn", data));
  endtask

  task automatic apply_configuration(string prefix);
    case_configuration(prefix);
    two_streams = configuration[6][16];
    program_configuration();
    write_register(ADDRESS_CTRL, 32'd1);
    wait_running(1'b1);
  endtask

  // A configuration change is a gap in the stream, during which the block is
  // stopped, programmed and started again.
  task automatic reconfigure(string prefix);
    drive_idle(1);
    write_register(ADDRESS_CTRL, 32'd0);
    wait_running(1'b0);
    apply_configuration(prefix);
  endtask

  task automatic stream_case();
    int line;
    int d;
    int disturbances;
    string prefix;
    string kind;
    int length;

    disturbances = int'(field_or("disturbances", 0));
    line = 0;
    while (line < line_count) begin
      for (d = 0; d < disturbances; d++) begin
        prefix = $sformatf("disturbance%0d.", d);
        if (field_number({prefix, "beat"}) != line)
          continue;
        kind = fields[{prefix, "kind"}];
        length = int'(field_number({prefix, "length"}));
        if (kind == "gap") begin
          drive_idle(length);
        end else if (kind == "configure") begin
          reconfigure(prefix);
        end else if (kind == "smp_reset") begin
          repeat (length) begin
            @(negedge clk_smp);
            smp_rst_n = 1'b0;
            smp_tvalid = 1'b1;
            smp_tdata = lines[line];
            driven_line = -1;
            line++;
          end
          smp_release_pending = 1'b1;
        end else if (kind == "core_reset") begin
          fork
            core_reset_pulse(length);
          join_none
        end else if (kind == "register_reset") begin
          drive_idle(length);
          register_reset_held();
        end else begin
          fail({case_name, ": unknown disturbance ", kind});
        end
      end
      if (line < line_count) begin
        drive_line(line);
        line++;
      end
    end
    @(negedge clk_smp);
    measuring = 1'b0;
    smp_tvalid = 1'b0;
    driven_line = -1;
  endtask

  // Waits for the outstanding packets, then checks counts and status
  task automatic finish_case();
    int expected_received;
    int expected_drops;
    logic [31:0] status;

    expected_drops = int'(field_or("dropped", 0));
    expected_received = 0;
    for (int p = 0; p < expected_count; p++)
      expected_received += expected_dropped[p] ? 0 : 1;
    for (int cycle = 0; cycle < 4000 && received_count < expected_received; cycle++)
      @(negedge clk_core);
    repeat (400)
      @(negedge clk_core);
    if (received_count != expected_received)
      fail($sformatf("%s: %0d packets received, %0d expected", case_name, received_count, expected_received));

    read_register(ADDRESS_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: STATUS %08h, not running at the end", case_name, status));
    if (status_field(status, 11, 8) !== 0)
      fail($sformatf("%s: STATUS %08h shows a FIFO overflow", case_name, status));
    if (status_field(status, 23, 16) !== 32'(handed_since_core_reset & 255))
      fail($sformatf("%s: STATUS.RESULTS %0d, %0d packets sent", case_name, status_field(status, 23, 16),
                     handed_since_core_reset));
    if (has_field("results") && status_field(status, 23, 16) !== 32'(field_number("results") & 255))
      fail($sformatf("%s: STATUS.RESULTS %0d, %0d expected", case_name, status_field(status, 23, 16),
                     field_number("results")));
    if (status_field(status, 31, 24) !== 32'(expected_drops & 255))
      fail($sformatf("%s: STATUS.DROPPED %0d, %0d expected", case_name, status_field(status, 31, 24),
                     expected_drops));
    if (handed_since_core_reset != 0) begin
      check_register(ADDRESS_LAST_OFFSET, offset_word(last_beat0));
      check_register(ADDRESS_LAST_MARKER, marker_word(last_beat0));
    end
    wait_snapshot_checks();
  endtask

  task automatic start_case(string name);
    load_case(name);
    if (line_count == 0)
      return;
    deadline = $realtime + 3.0 * line_count * smp_period + 40000.0;
    reset_all();
    apply_configuration("");
    load_expected();
  endtask

  task automatic run_case(string name);
    start_case(name);
    if (line_count == 0)
      return;
    stream_case();
    finish_case();
  endtask

  task automatic report_latency();
    if (latency_measured == 0)
      fail("no latency was measured");
    else
      $display("FIGURE latency_cycles %0d", latency_worst);
  endtask

  // Register tests
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;

    deadline = $realtime + 100000.0;
    reset_all();

    // reset values, and the write made during presetn left no trace
    for (int r = 0; r < REGISTERS; r++)
      check_register(REGISTER_ADDRESS[r], REGISTER_RESET[r]);

    // unlisted addresses, also each listed one with an address bit above the map set, and
    // read-only registers
    read_register(12'h030, data, 1'b1);
    read_register(12'h100, data, 1'b1);
    read_register(12'hFFC, data, 1'b1);
    write_register(ADDRESS_LAST_MARKER, 32'hFFFF_FFFF, 1'b1);
    write_register(12'h030, 32'hFFFF_FFFF, 1'b1);
    write_register(12'h800, 32'hFFFF_FFFF, 1'b1);
    write_register(ADDRESS_ID, 32'h0000_0000, 1'b1);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b1);
    write_register(ADDRESS_LAST_OFFSET, 32'h00FF_FFFF, 1'b1);
    for (int r = 0; r < REGISTERS; r++)
      for (int b = 6; b < 12; b++)
        read_register(REGISTER_ADDRESS[r] | 12'(1 << b), data, 1'b1);
    for (int r = 0; r < REGISTERS; r++)
      check_register(REGISTER_ADDRESS[r], REGISTER_RESET[r]);

    // bits not listed read as 0
    for (int r = FIRST_CONFIGURATION; r <= LAST_CONFIGURATION; r++) begin
      write_register(REGISTER_ADDRESS[r], 32'hFFFF_FFFF);
      check_register(REGISTER_ADDRESS[r], REGISTER_WRITABLE[r]);
      write_register(REGISTER_ADDRESS[r], 32'h0000_0000);
      check_register(REGISTER_ADDRESS[r], 32'h0000_0000);
    end
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFE);
    check_register(ADDRESS_CTRL, 32'h0000_0000);

    // address bits 1:0 are ignored
    write_register(ADDRESS_LEAK | 12'h003, 32'h0000_0009);
    check_register(ADDRESS_LEAK | 12'h002, 32'h0000_0009);
    check_register(ADDRESS_LEAK, 32'h0000_0009);

    // configuration is refused while running
    for (int r = FIRST_CONFIGURATION; r <= LAST_CONFIGURATION; r++)
      write_register(REGISTER_ADDRESS[r], REGISTER_RESET[r]);
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF);
    check_register(ADDRESS_CTRL, 32'h0000_0001);
    write_register(ADDRESS_LEAK, 32'h0000_0007, 1'b1);
    wait_running(1'b1);
    repeat (20)
      @(negedge pclk);
    read_register(ADDRESS_STATUS, status);
    if (status_field(status, 3, 2) !== 32'd0)
      fail($sformatf("STATUS %08h: PHASE is not Stopped after ENABLE with no samples", status));

    // Search starts once the lanes take the restart word, the 65th beat after a gap
    drive_noise(160);
    repeat (20)
      @(negedge pclk);
    read_register(ADDRESS_STATUS, status);
    if (status_field(status, 3, 2) !== 32'd1)
      fail($sformatf("STATUS %08h: PHASE is not Search after 160 sample beats", status));
    for (int r = FIRST_CONFIGURATION; r <= LAST_CONFIGURATION; r++) begin
      write_register(REGISTER_ADDRESS[r], ~REGISTER_RESET[r], 1'b1);
      check_register(REGISTER_ADDRESS[r], REGISTER_RESET[r]);
    end
    write_register(ADDRESS_CTRL, 32'h0000_0001);

    // RUNNING crosses back through a two-flop synchronizer, so it still reads 1
    // in the transfer right after ENABLE is cleared
    write_register(ADDRESS_CTRL, 32'h0000_0000, 1'b0, 1'b1);
    write_register(ADDRESS_LEAK, 32'h0000_0006, 1'b1);
    check_register(ADDRESS_LEAK, REGISTER_RESET[3]);
    wait_running(1'b0);
    repeat (20)
      @(negedge pclk);
    read_register(ADDRESS_STATUS, status);
    if (status !== 32'd0)
      fail($sformatf("STATUS %08h once stopped, with no packet since the reset", status));
    write_register(ADDRESS_LEAK, 32'h0000_0006);
    check_register(ADDRESS_LEAK, 32'h0000_0006);

    // presetn returns every register to its reset value
    write_register(ADDRESS_CTRL, 32'h0000_0001);
    wait_running(1'b1);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge pclk);
    apb_reset_release(1);
    for (int r = 0; r < REGISTERS; r++)
      if (r != 2)
        check_register(REGISTER_ADDRESS[r], REGISTER_RESET[r]);
    wait_running(1'b0);
  endtask

  // presetn while a handed packet waits on res_tready, with traffic running
  task automatic test_apb_reset(string name);

    start_case(name);
    if (line_count == 0)
      return;
    hold_ready_low = 1'b1;
    fork
      stream_case();
      begin
        wait (res_tvalid === 1'b1 && waiting_cycles > 20);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (RESET_CYCLES)
          @(negedge pclk);
        apb_reset_release(2);
        for (int r = 0; r < REGISTERS; r++)
          if (r != 2 && r != 10 && r != 11)
            check_register(REGISTER_ADDRESS[r], REGISTER_RESET[r]);
        wait_running(1'b0);
        hold_ready_low = 1'b0;
        apply_configuration("");
      end
    join
    finish_case();
  endtask

  // presetn falls at the first pclk falling edge from this many lines after the
  // marker line of the first packet. ENABLE, cleared with the registers, then
  // reaches the core between the marker and its select.
  localparam int APB_RESET_AFTER_MARKER = -5;

  // presetn between a marker and its select, with traffic running. The report
  // stops with ENABLE, so its packet is lost and the result count stays one
  // lower for the packets after it. A configure gap in the case sets ENABLE
  // again before the next preamble.
  task automatic test_apb_reset_report(string name);
    int reset_line;

    start_case(name);
    if (line_count == 0)
      return;
    reset_line = int'(field_number("packet0.marker_line")) + APB_RESET_AFTER_MARKER;
    expected_dropped[0] = 1'b1;
    for (int p = 1; p < expected_count; p++)
      expected_beat0[p][63:56] = expected_beat0[p][63:56] - 8'd1;
    fork
      stream_case();
      begin
        wait (driven_line >= reset_line);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (RESET_CYCLES)
          @(negedge pclk);
        apb_reset_release(2);
        wait_running(1'b0);
      end
    join
    finish_case();
  endtask

  // ENABLE cleared while a handed packet waits on res_tready
  task automatic test_enable_clear(string name);
    logic [31:0] status;

    start_case(name);
    if (line_count == 0)
      return;
    hold_ready_low = 1'b1;
    fork
      stream_case();
      begin
        wait (res_tvalid === 1'b1 && waiting_cycles > 20);
        write_register(ADDRESS_CTRL, 32'd0);
        wait_running(1'b0);
        repeat (20)
          @(negedge pclk);
        read_register(ADDRESS_STATUS, status);
        if (status_field(status, 3, 2) !== 0)
          fail($sformatf("STATUS %08h: PHASE is not Stopped after ENABLE was cleared", status));
        hold_ready_low = 1'b0;
        wait (received_count == 1);
        write_register(ADDRESS_CTRL, 32'd1);
        wait_running(1'b1);
      end
    join
    finish_case();

    // presetn clears the copy of the packet's snapshot, which is then taken again
    @(negedge pclk);
    presetn = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge pclk);
    apb_reset_release(1);
  endtask

  // The case holds res_tready low across the marker of a result that the block
  // drops. The bench then holds the second beat of the last packet across a
  // sample-domain reset and the gap at the end of the stream. The reset comes in
  // the last 300 lines, and a restart allows no marker for more than 320 lines,
  // so the case's packets stand unchanged.
  task automatic test_backpressure(string name);
    int dropped;
    int last;
    int sent_before_last;
    int ready_low_line;
    int ready_high_line;
    int dropped_marker_line;
    int reset_line;

    start_case(name);
    if (line_count == 0)
      return;
    dropped = -1;
    for (int p = expected_count - 1; p > 0; p--)
      if (expected_dropped[p])
        dropped = p;
    last = expected_count - 1;
    sent_before_last = 0;
    for (int p = 0; p < last; p++)
      sent_before_last += expected_dropped[p] ? 0 : 1;
    reset_line = line_count - 300;
    if (dropped < 0 || expected_dropped[last]
        || field_number($sformatf("packet%0d.marker_line", last)) > reset_line - 200) begin
      fail({name, " has no dropped result followed by a packet early enough for the reset"});
      return;
    end
    ready_low_line = int'(field_number("ready_low_line"));
    ready_high_line = int'(field_number("ready_high_line"));
    dropped_marker_line = int'(field_number($sformatf("packet%0d.marker_line", dropped)));

    fork
      stream_case();
      begin
        wait (driven_line >= ready_low_line);
        hold_ready_low = 1'b1;
        wait (driven_line >= dropped_marker_line);
        if (!waiting)
          fail($sformatf("no packet was waiting at the marker of result %0d", dropped));
        wait (driven_line >= ready_high_line);
        if (!waiting)
          fail("no packet was waiting when res_tready rose");
        hold_ready_low = 1'b0;

        wait (received_count >= sent_before_last);
        hold_second_beat = 1'b1;
        wait (driven_line >= reset_line);
        if (!(second_beat && waiting))
          fail($sformatf("packet %0d was not half sent before the sample-domain reset", last));
        @(negedge clk_smp);
        $display("sample-domain reset of %0d cycles from line %0d, with packet %0d half sent", RESET_CYCLES,
                 driven_line, last);
        smp_rst_n = 1'b0;
        repeat (RESET_CYCLES)
          @(negedge clk_smp);
        smp_rst_n = 1'b1;

        // the end of the stream is a gap
        wait (driven_line == -1);
        repeat (20)
          @(negedge clk_core);
        if (!(second_beat && waiting))
          fail($sformatf("packet %0d was not being sent across the sample-domain reset and the gap", last));
        hold_second_beat = 1'b0;
      end
    join
    finish_case();
  endtask

  // Beat log of the result stream. Every beat taken is compared in order with the
  // expected packets, beat 0 then beat 1. It is judged a quarter cycle after each
  // falling edge of clk_core, once res_tready is set for the next rising edge.
  bit beat_log = 1'b0;
  logic [63:0] beat_expected [2 * MAX_PACKETS];
  int beat_count = 0;
  int beats_taken = 0;
  int beats_at_first_edge = 0;
  int beats_after_wait = 0;
  int longest_wait = 0;
  bit beat_offered = 1'b0;
  logic [63:0] offered_data = '0;
  logic offered_last = 1'b0;
  int offered_edges = 0;
  bit first_taken = 1'b0;
  bit last_taken = 1'b0;
  logic [63:0] taken_data = '0;

  task automatic start_beat_log();
    logic [63:0] beat0;

    beat_count = 0;
    for (int p = 0; p < expected_count; p++) begin
      if (expected_dropped[p])
        continue;
      beat0 = expected_beat0[p];
      if (has_field($sformatf("packet%0d.port_sequence", p)))
        beat0[63:56] = 8'(field_number($sformatf("packet%0d.port_sequence", p)));
      beat_expected[beat_count] = beat0;
      beat_expected[beat_count + 1] = expected_beat1[p];
      beat_count += 2;
    end
    beats_taken = 0;
    beats_at_first_edge = 0;
    beats_after_wait = 0;
    longest_wait = 0;
    beat_offered = 1'b0;
    first_taken = 1'b0;
    last_taken = 1'b0;
    beat_log = 1'b1;
  endtask

  always @(negedge clk_core) begin
    if (beat_log) begin
      #(CORE_PERIOD / 4.0);

      // the beat shown since the last rising edge
      if (beat_offered && (res_tvalid !== 1'b1 || res_tdata !== offered_data || res_tlast !== offered_last))
        fail($sformatf("beat log: offered beat %016h (last %b) became %016h (valid %b, last %b) before it was taken",
                       offered_data, offered_last, res_tdata, res_tvalid, res_tlast));
      if (first_taken && (res_tvalid !== 1'b1 || res_tlast !== 1'b1))
        fail($sformatf("beat log: no second beat in the cycle after beat 0 was taken (valid %b, last %b)",
                       res_tvalid, res_tlast));
      if (last_taken && res_tvalid === 1'b1 && res_tdata === taken_data)
        fail($sformatf("beat log: beat %016h offered again after it was taken", taken_data));
      first_taken = 1'b0;
      last_taken = 1'b0;

      // the handshake of the next rising edge
      if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
        if (beats_taken >= beat_count)
          fail($sformatf("beat log: beat %0d (%016h) taken, %0d expected", beats_taken + 1, res_tdata, beat_count));
        else if (res_tdata !== beat_expected[beats_taken])
          fail($sformatf("beat log: beat %0d is %016h, expected %016h", beats_taken, res_tdata,
                         beat_expected[beats_taken]));
        if (res_tlast !== 1'(beats_taken % 2))
          fail($sformatf("beat log: res_tlast %b on beat %0d", res_tlast, beats_taken));
        if (beat_offered)
          beats_after_wait++;
        else
          beats_at_first_edge++;
        first_taken = beats_taken % 2 == 0;
        last_taken = beats_taken % 2 == 1;
        taken_data = res_tdata;
        beats_taken++;
        beat_offered = 1'b0;
      end else if (res_tvalid === 1'b1) begin
        if (!beat_offered)
          offered_edges = 0;
        beat_offered = 1'b1;
        offered_data = res_tdata;
        offered_last = res_tlast;
        offered_edges++;
        if (offered_edges > longest_wait)
          longest_wait = offered_edges;
      end else begin
        if (res_tvalid !== 1'b0)
          fail("beat log: res_tvalid unknown");
        beat_offered = 1'b0;
      end
    end
  end

  // res_tready toggles every cycle, or follows the seeded pattern, over a train of
  // packets. A toggled beat waits at most one edge.
  task automatic test_ready_stretch(string name, int mode);
    string label;

    label = mode == READY_TOGGLE ? "toggled" : "seeded";
    start_case(name);
    if (line_count == 0)
      return;
    ready_level = 1'b0;
    ready_random = READY_SEED;
    ready_low_left = 0;
    ready_mode = mode;
    start_beat_log();
    stretch_reading = 1'b1;
    fork
      begin
        stream_case();
        stretch_reading = 1'b0;
      end
      snapshot_stretch(name);
    join
    finish_case();
    beat_log = 1'b0;
    ready_mode = READY_HIGH;

    $display("%s with res_tready %s: %0d of %0d beats taken, %0d at the first edge, %0d after a wait of up to %0d edges",
             name, label, beats_taken, beat_count, beats_at_first_edge, beats_after_wait, longest_wait);
    if (beat_count < 2 * 6)
      fail($sformatf("%s: %0d beats expected, too few for a stretch", name, beat_count));
    if (beats_taken != beat_count)
      fail($sformatf("%s with res_tready %s: %0d beats taken, %0d expected", name, label, beats_taken, beat_count));
    if (beats_at_first_edge == 0 || beats_after_wait == 0)
      fail($sformatf("%s with res_tready %s: the beats met only one phase of res_tready", name, label));
    if (mode == READY_TOGGLE && longest_wait != 1)
      fail($sformatf("%s with res_tready toggled: a beat waited %0d edges", name, longest_wait));
    if (mode == READY_SEEDED && longest_wait < 2)
      fail($sformatf("%s with res_tready seeded: no beat waited more than one edge", name));
  endtask

  // A core-domain reset while a packet waits on res_tready low, first with its
  // first beat and then with its second. Each is abandoned, res_tready is high
  // from the first cycle after the reset, and the packet after the second reset
  // starts SEQUENCE again.
  task automatic test_core_reset_waiting(string name);
    int p;

    start_case(name);
    if (line_count == 0)
      return;
    if (field_or("disturbances", 0) != 2) begin
      fail({name, " has not two core-domain resets"});
      return;
    end
    hold_ready_low = 1'b1;
    fork
      stream_case();
      for (int d = 0; d < 2; d++) begin
        wait (core_rst_n === 1'b0);
        if (res_tvalid !== 1'b1 || res_tlast !== 1'(d) || !waiting || waiting_cycles < 20)
          fail($sformatf("%s: beat %0d of a packet was not waiting at core reset %0d (valid %b, last %b)", name, d, d,
                         res_tvalid, res_tlast));
        p = next_expected;
        while (p < expected_count && expected_dropped[p])
          p++;
        if (p < expected_count)
          expected_dropped[p] = 1'b1;
        $display("%s: core-domain reset with beat %0d of packet %0d waiting %0d cycles", name, d, p, waiting_cycles);
        wait (core_rst_n === 1'b1);
        hold_ready_low = 1'b0;
        hold_second_beat = d == 0;
      end
    join
    finish_case();
    if (received_count != 1)
      fail($sformatf("%s: %0d packets received after the resets, expected 1", name, received_count));
  endtask

  // A core-domain reset between a marker and its select abandons that marker's
  // packet, and the next packet starts SEQUENCE again. A packet is handed over
  // about 48 lines after its marker line, so the reset must come well within that.
  localparam int REPORT_LINES = 30;

  task automatic test_core_reset_report(string name);
    int reset_line;
    int p;

    start_case(name);
    if (line_count == 0)
      return;
    reset_line = int'(field_number("disturbance0.beat"));
    p = -1;
    for (int q = 0; q < expected_count; q++)
      if (field_number($sformatf("packet%0d.marker_line", q)) < reset_line)
        p = q;
    if (p < 0 || reset_line - field_number($sformatf("packet%0d.marker_line", p)) > REPORT_LINES) begin
      fail({name, " has no marker just before its core-domain reset"});
      return;
    end
    expected_dropped[p] = 1'b1;
    stream_case();
    finish_case();
  endtask

  // Noise alone never arms a lane and gives no result
  task automatic test_noise_only(string name);
    logic [31:0] status;
    bit streaming;

    start_case(name);
    if (line_count == 0)
      return;
    streaming = 1'b1;
    fork
      begin
        stream_case();
        streaming = 1'b0;
      end
      while (streaming) begin
        read_register(ADDRESS_STATUS, status);
        if (status_field(status, 7, 4) !== 0 || status_field(status, 23, 16) !== 0)
          fail($sformatf("%s: STATUS %08h during noise", name, status));
        repeat (20)
          @(negedge pclk);
      end
    join
    finish_case();
  endtask

  // Loud noise over a long leak drives the segment totals past 2^24, and still
  // no lane arms. Full-scale noise gives a mean Ga magnitude of about 1,100, so
  // with LEAK.SHIFT at 12 every lag sum grows by about that much a segment, and
  // the total of the 128 sums passes 2^24 after about 120 segments.
  localparam int LOUD_NOISE_SEGMENTS = 250;

  task automatic test_loud_noise();
    logic [31:0] status;
    bit streaming;

    deadline = $realtime + 3.0 * LOUD_NOISE_SEGMENTS * 64 * smp_period + 40000.0;
    reset_all();
    write_register(ADDRESS_LEAK, 32'd12);
    check_register(ADDRESS_LEAK, 32'd12);
    write_register(ADDRESS_CTRL, 32'd1);
    wait_running(1'b1);
    streaming = 1'b1;
    fork
      begin
        drive_noise(LOUD_NOISE_SEGMENTS * 64);
        streaming = 1'b0;
      end
      while (streaming) begin
        read_register(ADDRESS_STATUS, status);
        if (status_field(status, 7, 4) !== 0 || status_field(status, 23, 16) !== 0)
          fail($sformatf("STATUS %08h during loud noise", status));
        repeat (20)
          @(negedge pclk);
      end
    join
    read_register(ADDRESS_STATUS, status);
    if (status_field(status, 3, 2) !== 32'd1 || status_field(status, 11, 8) !== 0)
      fail($sformatf("STATUS %08h after loud noise, not searching or with an overflow", status));
  endtask

  // Silence gives every lag the same zero sum, so the coarse lag stays put and
  // the ratio and magnitude tests hold. Only the rule that the coarse peak is not
  // 0 keeps the lanes from arming.
  localparam int SILENT_SEGMENTS = 12;

  task automatic test_silence();
    logic [31:0] status;
    bit streaming;

    deadline = $realtime + 3.0 * SILENT_SEGMENTS * 64 * smp_period + 40000.0;
    reset_all();
    write_register(ADDRESS_CTRL, 32'd1);
    wait_running(1'b1);
    streaming = 1'b1;
    fork
      begin
        repeat (SILENT_SEGMENTS * 64) begin
          @(negedge clk_smp);
          smp_tvalid = 1'b1;
          smp_tdata = '0;
          driven_line = -1;
        end
        streaming = 1'b0;
      end
      while (streaming) begin
        read_register(ADDRESS_STATUS, status);
        if (status_field(status, 7, 4) !== 0 || status_field(status, 23, 16) !== 0)
          fail($sformatf("STATUS %08h during silence", status));
        repeat (20)
          @(negedge pclk);
      end
    join
    read_register(ADDRESS_STATUS, status);
    if (status_field(status, 3, 2) !== 32'd1 || status_field(status, 7, 4) !== 0)
      fail($sformatf("STATUS %08h after silence, not searching or with a lane armed", status));
    drive_idle(1);
  endtask

  // sample turns, per channel
  task automatic turn_case(real ppm);
    real step [2];
    real angle;
    real in_phase;
    real quadrature;
    logic [15:0] sample;

    for (int channel = 0; channel < 2; channel++)
      step[channel] = 2.0 * PI * ppm * 1.0e-6 * field_real($sformatf("carrier%0d_ghz", channel)) * 1.0e9
                      / SAMPLE_RATE;
    for (int line = 0; line < line_count; line++)
      for (int lane = 0; lane < 4; lane++)
        for (int half = 0; half < 2; half++) begin
          sample = lines[line][32 * lane + 16 * half +: 16];
          angle = step[lane / 2] * (2 * line + half);
          in_phase = $itor($signed(sample[7:0]));
          quadrature = $itor($signed(sample[15:8]));
          lines[line][32 * lane + 16 * half +: 16] = {
            sample_byte(in_phase * $sin(angle) + quadrature * $cos(angle)),
            sample_byte(in_phase * $cos(angle) - quadrature * $sin(angle))
          };
        end
    turned_ppm = ppm;
  endtask

  // rounded to nearest, saturated
  function automatic logic [7:0] sample_byte(real value);
    real limited;
    limited = value > 127.0 ? 127.0 : (value < -128.0 ? -128.0 : value);
    return 8'($rtoi(limited < 0.0 ? limited - 0.5 : limited + 0.5));
  endfunction

  // The 20 ppm of a case turned by another 20 ppm give 40 ppm, the limit of the
  // specification. There the three-segment angle of each channel has turned
  // past pi and must be unwrapped.
  task automatic test_offset_limit(string name, real ppm);
    start_case(name);
    if (line_count == 0)
      return;
    turn_case(ppm);
    stream_case();
    finish_case();
    turned_ppm = 0.0;
  endtask

  // The sample domain takes core_rst_n through its own synchronizer, so the
  // FIFO write sides stay in reset through the second clk_smp edge that sees
  // the pin high. A release as line RESTART_WORD_LINE + FIFO_WRITE_EDGES is
  // presented drops the restart word, which the first of those edges would
  // write. The lanes then wait for lane 0 to present lag pair 32 and start at
  // the next lag pair 0, so lane time 0 comes one segment later.
  task automatic test_core_release(string name);
    start_case(name);
    if (line_count == 0)
      return;
    @(negedge clk_core);
    core_rst_n = 1'b0;
    origin_moved = 64;
    fork
      stream_case();
      begin
        wait (driven_line == RESTART_WORD_LINE + FIFO_WRITE_EDGES);
        core_rst_n = 1'b1;
        repeat (RELEASE_EDGES)
          @(posedge clk_core);
        read_id_after($realtime);
      end
    join
    finish_case();
    origin_moved = 0;
  endtask

  // Lane time 0 after a restart is the 65th beat taken after the last gap or
  // sample-domain reset, whatever the sequencer was doing then
  localparam int LANE_START_BEATS = 64;

  // The lane time of the case's one packet counted from the given line. The
  // case gives the CEF start and the marker's place relative to it, and
  // neither depends on where the model starts its lanes.
  task automatic check_marker_time(string label, int origin_line);
    longint cef_sample;
    longint placement;
    logic [15:0] expected;

    cef_sample = field_number("packet0.cef_start_lane_time") + 2 * field_number("packet0.lane_time_origin_line");
    placement = field_number("packet0.marker_time") - field_number("packet0.cef_start_lane_time");
    expected = 16'(cef_sample - 2 * origin_line + placement);
    if (received_count != 1)
      fail($sformatf("%s: %0d packets, so MARKER_TIME cannot be judged", label, received_count));
    else if (last_beat0[55:40] !== expected)
      fail($sformatf("%s: MARKER_TIME %0d, expected %0d with lane time 0 at line %0d (CEF start at %0d)", label,
                     last_beat0[55:40], expected, origin_line, 16'(cef_sample - 2 * origin_line)));
    else
      $display("%s: MARKER_TIME %0d with lane time 0 at line %0d", label, expected, origin_line);
  endtask

  // ENABLE is written while smp_tvalid is low, and the first beat of the case
  // is taken the given time after the pclk edge that completes the write
  task automatic test_enable_before_samples(string name, real delay);
    real written;
    string label;

    load_case(name);
    if (line_count == 0)
      return;
    deadline = $realtime + 3.0 * line_count * smp_period + delay + 40000.0;
    reset_all();
    case_configuration("");
    two_streams = configuration[6][16];
    program_configuration();
    write_register(ADDRESS_CTRL, 32'd1);
    written = $realtime - APB_PERIOD / 2.0;
    load_expected();
    origin_moved = LANE_START_BEATS - int'(field_number("packet0.lane_time_origin_line"));
    label = $sformatf("%s, first beat %0.0f ns after ENABLE", name, delay);

    #(written + delay - smp_period - $realtime);
    fork
      stream_case();
      begin
        @(posedge clk_smp iff smp_tvalid === 1'b1);
        $display("%s: ENABLE written %0.1f ns before the first beat", name, $realtime - written);
      end
    join
    finish_case();
    check_marker_time(label, LANE_START_BEATS);
    origin_moved = 0;
  endtask

  // The core domain is reset for CORE_RESET_TIME and released the given time
  // before the case's restart, a gap or a sample-domain reset. The release
  // leaves the sequencer in Stopped as the restart arrives.
  localparam real CORE_RESET_TIME = 8.0;
  localparam int RESTART_LEAD_LINES = 40;

  task automatic test_core_reset_before_restart(string name, real release_before);
    string kind;
    int restart_beat;
    int first_line;
    real restart_edge;
    string label;

    start_case(name);
    if (line_count == 0)
      return;
    kind = fields["disturbance0.kind"];
    restart_beat = int'(field_number("disturbance0.beat"));

    // The sample domain leaves reset at the second edge that sees the pin high,
    // and the bench raises the pin as line beat + length is presented
    if (kind == "smp_reset")
      first_line = restart_beat + int'(field_number("disturbance0.length")) + RELEASE_EDGES;
    else
      first_line = restart_beat;
    origin_moved = first_line + LANE_START_BEATS - int'(field_number("packet0.lane_time_origin_line"));
    label = $sformatf("%s, core release %0.0f ns before the %s", name, release_before, kind);

    fork
      stream_case();
      begin
        wait (driven_line == restart_beat - RESTART_LEAD_LINES);

        // a gap is taken half a cycle after its idle beat is presented
        restart_edge = $realtime + RESTART_LEAD_LINES * smp_period + (kind == "gap" ? smp_period / 2.0 : 0.0);
        #(restart_edge - release_before - CORE_RESET_TIME - $realtime);
        core_rst_n = 1'b0;
        #(CORE_RESET_TIME);
        core_rst_n = 1'b1;
        repeat (RELEASE_EDGES)
          @(posedge clk_core);
        read_id_after($realtime);
      end
    join
    finish_case();
    check_marker_time(label, first_line + LANE_START_BEATS);
    origin_moved = 0;
  endtask

  // Core-domain resets of SNAPSHOT_RESET_TIME stepped over the phases of the
  // status handshake, with samples flowing after a case that leaves a packet
  // in the snapshot. After each reset STATUS, LAST_OFFSET and LAST_MARKER must
  // each read as the snapshot before it or as one taken after it, whole.
  localparam int SNAPSHOT_RESET_PHASES = 80;
  localparam real SNAPSHOT_RESET_STEP = 0.375;
  localparam real SNAPSHOT_RESET_TIME = 20.0;
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_0001;

  // After a core-domain reset, with noise only, the snapshot is zero but for
  // PHASE, which goes from Stopped to Search
  function automatic bit status_after_core_reset(logic [31:0] status);
    return status[31:4] == '0 && status_field(status, 3, 2) <= 32'd1;
  endfunction

  task automatic test_snapshot_resets(string name);
    bit streaming;
    logic [31:0] status;
    logic [31:0] status_before;
    logic [31:0] offset;
    logic [31:0] offset_before;
    logic [31:0] marker;
    logic [31:0] marker_before;
    int index;
    int reads;

    run_case(name);
    if (line_count == 0)
      return;
    if (handed_since_core_reset == 0) begin
      fail({name, " left no packet in the snapshot"});
      return;
    end
    deadline = $realtime + SNAPSHOT_RESET_PHASES * 1000.0 + 40000.0;
    offset_before = offset_word(last_beat0);
    marker_before = marker_word(last_beat0);
    streaming = 1'b1;
    fork
      while (streaming) begin
        @(negedge clk_smp);
        smp_tvalid = 1'b1;
        smp_tdata = filler();
        driven_line = -1;
      end
      begin
        // hold-off ends before the first reset, so the snapshot stands still
        reads = 0;
        do begin
          repeat (20)
            @(negedge pclk);
          read_register(ADDRESS_STATUS, status_before);
          reads++;
        end while (status_field(status_before, 3, 2) != 32'd1 && reads < 40);
        if (status_field(status_before, 3, 2) != 32'd1)
          fail($sformatf("%s: STATUS %08h, not back in Search after the packet", name, status_before));

        for (int phase = 0; phase < SNAPSHOT_RESET_PHASES; phase++) begin
          @(posedge pclk);
          #(phase * SNAPSHOT_RESET_STEP);
          core_rst_n = 1'b0;
          #(SNAPSHOT_RESET_TIME);
          core_rst_n = 1'b1;
          repeat (RELEASE_EDGES)
            @(posedge clk_core);

          read_register(ADDRESS_STATUS, status);
          if ((status | STATUS_RUNNING) !== (status_before | STATUS_RUNNING) && !status_after_core_reset(status))
            fail($sformatf("STATUS %08h after a core-domain reset %0.3f ns after a pclk edge, %08h before it",
                           status, phase * SNAPSHOT_RESET_STEP, status_before));
          read_snapshot_word(1'b0, offset, index);
          if (offset !== offset_before && offset !== '0)
            fail($sformatf("LAST_OFFSET %08h after a core-domain reset %0.3f ns after a pclk edge, %08h before it",
                           offset, phase * SNAPSHOT_RESET_STEP, offset_before));
          read_snapshot_word(1'b1, marker, index);
          if (marker !== marker_before && marker !== '0)
            fail($sformatf("LAST_MARKER %08h after a core-domain reset %0.3f ns after a pclk edge, %08h before it",
                           marker, phase * SNAPSHOT_RESET_STEP, marker_before));
          wait_snapshot_checks();
          status_before = status;
          offset_before = '0;
          marker_before = '0;
        end
        streaming = 1'b0;
      end
    join
    drive_idle(1);
    $display("%s: %0d core-domain resets stepped by %0.3f ns over the status handshake", name,
             SNAPSHOT_RESET_PHASES, SNAPSHOT_RESET_STEP);
  endtask

  // Test-mode pins change while pclk and scan_clk are held low
  task automatic change_test_pins(input logic mode, input logic shift);
    pclk_held = 1'b1;
    scan_clk_held = 1'b1;
    wait (pclk === 1'b0 && scan_clk === 1'b0);
    #(APB_PERIOD / 4.0);
    scan_mode = mode;
    scan_en = shift;
    #(APB_PERIOD / 4.0);
    repeat (TEST_PIN_CYCLES)
      @(posedge clk_smp);
  endtask

  function automatic void check_held_beat(logic [63:0] beat, string when);
    if (res_tvalid !== 1'b1 || res_tlast !== 1'b0 || res_tdata !== beat)
      fail($sformatf("%s: result beat %016h (valid %b, last %b) where %016h was held", when, res_tdata,
                     res_tvalid, res_tlast, beat));
  endfunction

  // In capture mode the fast domains stand still but for two pulses after each
  // fall of scan_en, scan_clk reaches none of them, and the resets come straight
  // from the pins. A packet waiting on res_tready shows all three. The shift
  // gets no scan_clk pulse, so a stitched netlist keeps its state as well.
  task automatic test_capture(string name);
    logic [63:0] beat;

    start_case(name);
    if (line_count == 0)
      return;
    hold_ready_low = 1'b1;
    stream_case();
    wait (waiting && !second_beat);
    @(negedge clk_core);
    watching_results = 1'b0;
    beat = res_tdata;

    // capture mode
    change_test_pins(1'b1, 1'b0);
    res_tready = 1'b1;
    scan_clk_held = 1'b0;
    repeat (16)
      @(posedge scan_clk);
    scan_clk_held = 1'b1;
    check_held_beat(beat, "scan_clk pulses in capture mode");

    // one capture, with scan_clk low through the shift
    change_test_pins(1'b1, 1'b1);
    check_held_beat(beat, "shift without scan_clk pulses");
    res_tready = 1'b0;
    core_rst_n = 1'b0;
    change_test_pins(1'b1, 1'b0);
    if (res_tvalid !== 1'b0)
      fail("res_tvalid stays high after the two capture pulses with core_rst_n low");

    // back to functional mode, still in reset
    change_test_pins(1'b0, 1'b0);
    pclk_held = 1'b0;
    scan_clk_held = 1'b0;
    hold_ready_low = 1'b0;
    @(negedge clk_core);
    watching_results = 1'b1;
    repeat (RESET_CYCLES)
      @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (RELEASE_EDGES)
      @(posedge clk_core);
    read_id_after($realtime);
  endtask

  // Runs
  string test = "";

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "";
    $display("run test=%s, clk_smp period %0.4f ns", test, smp_period);

    case (test)
      "workload": begin
        ready_pattern = 1'b1;
        run_case("workload");
        if (measured_cycles > 0)
          $display("FIGURE samples_per_cycle %0.3f", 8.0 * measured_beats / measured_cycles);
      end
      "backpressure": begin
        test_backpressure("drop_rule");
        test_ready_stretch("packet_train", READY_TOGGLE);
        test_ready_stretch("packet_train", READY_SEEDED);
      end
      "registers": begin
        test_registers();
        test_apb_reset("single_stream");
        test_enable_clear("two_streams_0_96");
        run_case("reset_apb_held");
        test_apb_reset_report("reset_apb_report");
      end
      "two_streams": begin
        run_case("two_streams_0_96");
        run_case("path_delays");
        run_case("path_difference");
        report_latency();
      end
      "latency": begin
        run_case("weak_stream0");
        run_case("late_marker");
        report_latency();
      end
      "channels": begin
        ready_pattern = 1'b1;
        run_case("channels_unequal");
        test_offset_limit("single_stream", 20.0);
        run_case("marker_lanes");
        run_case("ratio_margin");
        run_case("ratio_remainder");
        run_case("magnitude_margin");
        run_case("stale_threshold");
        run_case("stale_threshold_margin");
        run_case("busy_threshold");
        run_case("gain_step_late");
        run_case("gain_step_lane_skew");
        run_case("gain_step_closing");
        run_case("gain_step_down");
      end
      "noise": begin
        test_noise_only("noise_only");
        ready_pattern = 1'b1;
        run_case("noise_then_preamble");
        test_loud_noise();
        test_silence();
      end
      "gap": begin
        ready_pattern = 1'b1;
        run_case("gap_mid_preamble");
        run_case("early_window");
        run_case("lost_cef");
        run_case("lost_cef_last_beat");
        run_case("lost_cef_channel1");
        run_case("lost_cef_other_lane");
        run_case("disarm_then_gap");
        run_case("holdoff_gap");
        run_case("rearm_after_disarm");
        test_enable_before_samples("enable_before_samples", 200.0);
        test_enable_before_samples("enable_before_samples", 800.0);
        test_enable_before_samples("enable_before_samples", 1500.0);
        test_enable_before_samples("enable_before_samples", 2200.0);
        run_case("lost_stf_arm3");
        run_case("lost_stf_arm4");
        run_case("lost_stf_channel1");
        run_case("preamble_after_lost_stf");
        run_case("lost_stf_early_lag");
        run_case("restart_in_cef");
        run_case("stf_without_cef");
        run_case("data_after_stf");
        run_case("stale_lag");
        run_case("stale_lag_outside_even");
        run_case("stale_lag_outside_odd");
        run_case("same_lag_after_lost_stf");
        run_case("same_lag_after_lost_stf_arm4");
        run_case("restart_armed_gap");
      end
      "smp_reset": begin
        ready_pattern = 1'b1;
        run_case("reset_smp_mid");
        run_case("reset_smp_report");
        run_case("reset_before_cef");
        run_case("restart_armed_smp_reset");
      end
      "core_reset": begin
        ready_pattern = 1'b1;
        run_case("reset_core_mid");
        test_core_release("single_stream");
        test_capture("two_streams_0_96");
        test_core_reset_waiting("reset_core_waiting");
        test_core_reset_report("reset_core_report");
        test_core_reset_before_restart("core_reset_gap", 8.0);
        test_core_reset_before_restart("core_reset_gap", 11.0);
        test_core_reset_before_restart("core_reset_gap", 14.0);
        test_core_reset_before_restart("core_reset_gap", 20.0);
        test_core_reset_before_restart("core_reset_smp_reset", 12.0);
        test_snapshot_resets("single_stream");
      end
      "shifts": begin
        ready_pattern = 1'b1;
        run_case("shifts_sweep");
        run_case("leak_four");
        run_case("two_streams_120_6");
        run_case("odd_distance");
        run_case("distance_near_half");
      end
      "single_stream": begin
        run_case("single_stream");
        run_case("standard_sequence");
        run_case("clean_stream");
        report_latency();
      end
      default:
        fail({"unknown run test=", test});
    endcase
    wait_snapshot_checks();
    $display("status snapshot: %0d packets followed, an old snapshot read up to %0d pclk edges after an update",
             packets_followed, snapshot_stale_worst);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("BENCH FAIL");
      $finish;
    end
  end

endmodule
