// Four-state run of meadowlark_sync: no control output may be unknown once the resets have ended
`timescale 1ns/1fs
module xcheck_tb;

  localparam real SMP_PERIOD = 1.1364;
  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam int MAX_LINES = 4096;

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

  // Unknown outputs, counted from the release of each domain's reset
  int unknowns = 0;
  int packets = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;

  function automatic void unknown(string name);
    unknowns++;
    if (unknowns <= 20)
      $display("%s unknown at %0.3f ns", name, $realtime);
  endfunction

  always @(negedge clk_core)
    if (core_checked) begin
      if ($isunknown(res_tvalid))
        unknown("res_tvalid");
      if ($isunknown(res_tlast))
        unknown("res_tlast");
      if (res_tvalid === 1'b1 && res_tready && res_tlast === 1'b1)
        packets++;
      res_tready = ($urandom_range(3) != 0);
    end

  always @(negedge pclk)
    if (apb_checked) begin
      if ($isunknown(pready))
        unknown("pready");
      if ($isunknown(pslverr))
        unknown("pslverr");
      if ($isunknown(scan_out))
        unknown("scan_out");
    end

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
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

  // A real preamble, so that a result packet leaves the block
  logic [127:0] lines [MAX_LINES];
  int line_count = 0;
  string case_name = "single_stream";

  string fields [string];

  function automatic logic [31:0] field(string key);
    int number;
    if (!fields.exists(key) || $sscanf(fields[key], "%d", number) != 1) begin
      $display("XCHECK FAIL: %s has no register field %s", case_name, key);
      $error("case fields");
      return 0;
    end
    return number;
  endfunction

  initial begin
    int handle;
    string text;
    string key;
    string value;

    void'($value$plusargs("case=%s", case_name));
    handle = $fopen({"tests/cases/", case_name, ".exp"}, "r");
    if (handle != 0) begin
      while ($fgets(text, handle) > 0)
        if ($sscanf(text, "%s = %s", key, value) == 2)
          fields[key] = value;
      $fclose(handle);
    end
    handle = $fopen({"tests/cases/", case_name, ".smp"}, "r");
    if (handle == 0) begin
      $display("XCHECK FAIL: no sample file for %s", case_name);
      $error("no sample file");
      $finish;
    end
    while ($fgets(text, handle) > 0 && line_count < MAX_LINES)
      if (text.len() >= 32)
        line_count++;
    $fclose(handle);
    $readmemh({"tests/cases/", case_name, ".smp"}, lines, 0, line_count - 1);

    repeat (16)
      @(negedge pclk);
    @(negedge clk_smp);
    smp_rst_n = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    core_checked = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    apb_checked = 1'b1;

    apb(1'b1, 12'h00C, field("leak_shift"));
    apb(1'b1, 12'h010, field("arm_segments") | field("arm_ratio") << 8);
    apb(1'b1, 12'h014, field("marker_own") | field("marker_coarse") << 8);
    apb(1'b1, 12'h018, field("streams_shift0") | field("streams_shift1") << 8 | field("streams_two") << 16);
    apb(1'b1, 12'h01C, field("holdoff"));
    apb(1'b1, 12'h020, field("weight_both_w0") | field("weight_both_w1") << 16);
    apb(1'b1, 12'h024, field("weight_one_w0") | field("weight_one_w1") << 16);
    apb(1'b1, 12'h004, 32'd1);
    for (int address = 0; address <= 12'h02C; address += 4)
      apb(1'b0, address[11:0], 32'd0);
    repeat (20)
      @(negedge pclk);

    fork
      for (int line = 0; line < line_count; line++) begin
        @(negedge clk_smp);
        smp_tvalid = 1'b1;
        smp_tdata = lines[line];
      end
      repeat (line_count / 20)
        apb(1'b0, 12'h008, 32'd0);
    join
    @(negedge clk_smp);
    smp_tvalid = 1'b0;
    repeat (500)
      @(negedge clk_core);

    $display("%0d lines, %0d result packets, %0d unknown control outputs", line_count, packets, unknowns);
    if (unknowns != 0) begin
      $display("XCHECK FAIL");
      $error("unknown control outputs");
    end else if (packets == 0) begin
      $display("XCHECK FAIL");
      $error("no result packet left the block");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
