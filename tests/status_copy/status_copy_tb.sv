// Status snapshot copy of meadowlark_sync across core-domain resets
`timescale 1ns/1fs
module status_copy_tb;

  localparam real SMP_PERIOD = 1.1364;
  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int RELEASE_EDGES = 2;

  // The crossings from clk_core to pclk are bounded at one clk_core period, so
  // a snapshot bit may still be on its way for 1,000 ps after it changes
  localparam real COPY_SETTLE = 1.0;

  // Resets step over the 30 ns after a request toggle, which hold the copy
  // that answers it
  localparam int RESET_PHASES = 400;
  localparam real RESET_STEP = 0.075;
  localparam real RESET_TIME = 20.0;
  localparam int PENDING_RESETS_LEAST = RESET_PHASES / 4;

  // pclk cycles of handshakes before the first reset
  localparam int QUIET_CYCLES = 200;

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

  // Clock phases of the top-level testbench. Every rising edge of pclk then
  // comes 0.95 ns after one of clk_core.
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
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Watchdog
  initial begin
    #400000;
    fail("watchdog, the run is hung");
    $display("STATUS COPY FAIL");
    $fatal(1, "watchdog");
  end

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
    if (pslverr !== 1'b0)
      fail($sformatf("write of %08h to %03h refused", data, address));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Noise samples on every clk_smp cycle
  logic [31:0] noise_state = 32'h1234_5678;

  always @(negedge clk_smp) begin
    if (smp_rst_n === 1'b1) begin
      for (int word = 0; word < 4; word++) begin
        noise_state ^= noise_state << 13;
        noise_state ^= noise_state >> 17;
        noise_state ^= noise_state << 5;
        smp_tdata[32 * word +: 32] = noise_state;
      end
      smp_tvalid = 1'b1;
    end
  end

  // Copy monitor, white-box. Status reads never mix two snapshots, so the word
  // that the pclk side copies must have stood still for COPY_SETTLE before the
  // copy edge, the pclk edge at which the acknowledge toggles. In this
  // zero-delay simulation a word that changed later is taken whole, but in
  // silicon it may be taken half old and half new.
  //
  // The snapshot and the request change only at clk_core edges and the
  // acknowledge only at pclk edges, so each is sampled a quarter cycle after
  // the edges of its clock.
  bit watching = 1'b0;
  logic [69:0] snapshot_seen = '0;
  logic request_seen = 1'b0;
  logic acknowledge_seen = 1'b0;
  realtime snapshot_changed = -1.0e6;
  event request_toggled;
  int copy_edges = 0;
  int unsettled_copies = 0;

  always @(posedge clk_core) begin : core_side
    realtime core_edge;

    core_edge = $realtime;
    #(CORE_PERIOD / 4.0);
    if (dut.u_regs.status_snapshot !== snapshot_seen)
      snapshot_changed = core_edge;
    snapshot_seen = dut.u_regs.status_snapshot;
    if (dut.u_regs.status_request_async !== request_seen)
      -> request_toggled;
    request_seen = dut.u_regs.status_request_async;
  end

  always @(posedge pclk) begin : copy_watch
    realtime age;

    age = $realtime - snapshot_changed;
    #(APB_PERIOD / 4.0);
    if (watching && dut.u_regs.status_acknowledge !== acknowledge_seen) begin
      copy_edges++;
      if (age < COPY_SETTLE) begin
        unsettled_copies++;
        fail($sformatf("status copy taken %0.3f ns after the snapshot changed, within %0.3f ns", age,
                       COPY_SETTLE));
      end
    end
    acknowledge_seen = dut.u_regs.status_acknowledge;
  end

  // Reset sweep
  int pending_resets = 0;

  initial begin
    @(negedge pclk);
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
    apb_write(12'h004, 32'd1);
    watching = 1'b1;

    // handshakes without a reset
    repeat (QUIET_CYCLES)
      @(negedge pclk);
    $display("%0d copy edges without a reset, %0d unsettled", copy_edges, unsettled_copies);

    for (int phase = 0; phase < RESET_PHASES; phase++) begin
      // the clear must change the snapshot
      while (snapshot_seen == '0)
        @(posedge clk_core);
      @(request_toggled);
      #(phase * RESET_STEP);
      if (dut.u_regs.status_request_async !== dut.u_regs.status_acknowledge)
        pending_resets++;
      core_rst_n = 1'b0;
      #(RESET_TIME);
      core_rst_n = 1'b1;
      repeat (RELEASE_EDGES)
        @(posedge clk_core);
    end
    repeat (20)
      @(negedge pclk);

    $display("%0d core-domain resets %0.3f ns apart from a request toggle, %0d while a copy was pending",
             RESET_PHASES, RESET_STEP, pending_resets);
    $display("%0d copy edges, %0d within %0.3f ns of a snapshot change", copy_edges, unsettled_copies,
             COPY_SETTLE);
    if (pending_resets < PENDING_RESETS_LEAST)
      fail($sformatf("only %0d resets fell while a copy was pending", pending_resets));
    if (errors == 0) begin
      $display("STATUS COPY PASS");
    end else begin
      $display("%0d errors", errors);
      $display("STATUS COPY FAIL");
    end
    $finish;
  end

endmodule
