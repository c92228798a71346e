// One capture of the synthesized netlist, with each clock restarted at its own time after the fall of scan_en
`timescale 1ns/1fs
module capture_tb;

  localparam real SMP_PERIOD = 1.1364;
  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam int MAX_LINES = 4096;

  // Test-mode pins wait at least 16 cycles of each fast clock after a change
  localparam real TEST_PIN_WAIT = 40.0;

  logic clk_smp = 1'b0;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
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
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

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
    .scan_clk(1'b0),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  `include "state_dump.svh"

  // Clocks
  // A clock that is stopped finishes its cycle and stays low, and a restart begins with a rising edge.
  bit smp_running = 1'b0;
  bit core_running = 1'b0;
  bit apb_running = 1'b0;

  initial begin
    #0.3;
    smp_running = 1'b1;
  end

  initial begin
    #0.2503;
    core_running = 1'b1;
  end

  initial begin
    #1.7;
    apb_running = 1'b1;
  end

  always begin
    wait (smp_running);
    clk_smp = 1'b1;
    #(SMP_PERIOD / 2.0);
    clk_smp = 1'b0;
    #(SMP_PERIOD / 2.0);
  end

  always begin
    wait (core_running);
    clk_core = 1'b1;
    #(CORE_PERIOD / 2.0);
    clk_core = 1'b0;
    #(CORE_PERIOD / 2.0);
  end

  always begin
    wait (apb_running);
    pclk = 1'b1;
    #(APB_PERIOD / 2.0);
    pclk = 1'b0;
    #(APB_PERIOD / 2.0);
  end

  // Pulses at the domain roots, counted from the fall of scan_en
  bit counting = 1'b0;
  int smp_pulses = 0;
  int core_pulses = 0;
  int apb_pulses = 0;
  real smp_first = 0.0;
  real core_first = 0.0;
  real apb_first = 0.0;

  always @(posedge `SMP_ROOT)
    if (counting) begin
      if (smp_pulses == 0)
        smp_first = $realtime;
      smp_pulses++;
    end

  always @(posedge `CORE_ROOT)
    if (counting) begin
      if (core_pulses == 0)
        core_first = $realtime;
      core_pulses++;
    end

  always @(posedge `APB_ROOT)
    if (counting) begin
      if (apb_pulses == 0)
        apb_first = $realtime;
      apb_pulses++;
    end

  // Register access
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

  // Case fields
  string case_name = "single_stream";
  string fields [string];

  function automatic logic [31:0] field(string key);
    int number;
    if (!fields.exists(key) || $sscanf(fields[key], "%d", number) != 1) begin
      $display("CAPTURE FAIL: %s has no register field %s", case_name, key);
      $fatal(1, "case fields");
    end
    return number;
  endfunction

  function automatic void fail(string message);
    $display("CAPTURE FAIL: %s", message);
    $fatal(1, "capture bench");
  endfunction

  logic [127:0] lines [MAX_LINES];
  int line_count = 0;

  // Functional traffic up to the entry into test mode, with pclk held low around every change of the
  // test pins. The last beat stays on the sample pins through the capture.
  // Functional traffic, then test mode with pclk held low around every change of the test pins. The
  // last beat stays on the sample pins through the capture.
  task automatic run_traffic(input int traffic_lines);
    repeat (16)
      @(negedge pclk);
    @(negedge clk_smp);
    smp_rst_n = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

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

    for (int line = 0; line < traffic_lines; line++) begin
      @(negedge clk_smp);
      smp_tvalid = 1'b1;
      smp_tdata = lines[line];
    end

    apb_running = 1'b0;
    wait (pclk === 1'b0);
    #(APB_PERIOD / 4.0);
    scan_mode = 1'b1;
    #TEST_PIN_WAIT;
    scan_en = 1'b1;
    #TEST_PIN_WAIT;
  endtask

  initial begin
    automatic int traffic_lines = 500;
    automatic real smp_start = 10.0;
    automatic real core_start = 10.0;
    automatic real apb_start = 10.0;
    automatic string state_prefix = "capture";
    automatic string start = "traffic";
    int handle;
    real scan_en_fall;
    string text;
    string key;
    string value;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("lines=%d", traffic_lines));
    void'($value$plusargs("smp_start=%f", smp_start));
    void'($value$plusargs("core_start=%f", core_start));
    void'($value$plusargs("apb_start=%f", apb_start));
    void'($value$plusargs("state=%s", state_prefix));
    void'($value$plusargs("start=%s", start));

    handle = $fopen({"tests/cases/", case_name, ".exp"}, "r");
    if (handle == 0)
      fail({"no register file for case ", case_name});
    while ($fgets(text, handle) > 0)
      if ($sscanf(text, "%s = %s", key, value) == 2)
        fields[key] = value;
    $fclose(handle);
    handle = $fopen({"tests/cases/", case_name, ".smp"}, "r");
    if (handle == 0)
      fail({"no sample file for case ", case_name});
    while ($fgets(text, handle) > 0 && line_count < MAX_LINES)
      if (text.len() >= 32)
        line_count++;
    $fclose(handle);
    if (line_count < traffic_lines)
      fail($sformatf("%s has %0d lines, %0d wanted", case_name, line_count, traffic_lines));
    $readmemh({"tests/cases/", case_name, ".smp"}, lines, 0, line_count - 1);

    if (start == "traffic") begin
      run_traffic(traffic_lines);
    end else if (start == "scan") begin
      // A start as if loaded by the scan chains: shift mode from time 0, resets off at the pins. The
      // APB pins hold a configuration write, which the pclk pulses take unless the loaded state refuses it.
      scan_mode = 1'b1;
      scan_en = 1'b1;
      smp_rst_n = 1'b1;
      core_rst_n = 1'b1;
      presetn = 1'b1;
      smp_tvalid = 1'b1;
      smp_tdata = lines[0];
      psel = 1'b1;
      penable = 1'b1;
      pwrite = 1'b1;
      paddr = 12'h014;
      pwdata = 32'h0000_6A95;
      #TEST_PIN_WAIT;
      apb_running = 1'b0;
      wait (pclk === 1'b0);
      #TEST_PIN_WAIT;
    end else begin
      fail({"unknown start ", start});
    end

    // Both fast clocks stop, so that each can restart at its own time after the trigger.
    smp_running = 1'b0;
    core_running = 1'b0;
    #(2.0 * SMP_PERIOD);
    handle = $fopen({state_prefix, ".before"}, "w");
    dump_state(handle);
    $fclose(handle);

    scan_en = 1'b0;
    scan_en_fall = $realtime;
    counting = 1'b1;
    fork
      begin
        #(smp_start);
        smp_running = 1'b1;
      end
      begin
        #(core_start);
        core_running = 1'b1;
      end
      begin
        #(apb_start);
        apb_running = 1'b1;
        #(1.5 * APB_PERIOD);
        apb_running = 1'b0;
      end
    join
    #TEST_PIN_WAIT;

    $display("pulses after the fall of scan_en: clk_smp %0d from %0.4f ns, clk_core %0d from %0.4f ns, pclk %0d from %0.4f ns",
             smp_pulses, smp_first - scan_en_fall, core_pulses, core_first - scan_en_fall,
             apb_pulses, apb_first - scan_en_fall);
    if (smp_pulses != 2 || core_pulses != 2 || apb_pulses != 2)
      fail("each clock must give exactly two pulses in the capture");

    handle = $fopen({state_prefix, ".after"}, "w");
    dump_state(handle);
    $fclose(handle);
    $display("CAPTURE RUN DONE");
    $finish;
  end

endmodule
