// Shift test of all eight scan chains of the gate-level netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SMP_PERIOD = 1.1364;
  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int MARGIN = 64;
  localparam int MAX_REPORTS = 10;

  logic clk_smp = 1'b0;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic pclk_running = 1'b1;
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
    .smp_rst_n(1'b0),
    .smp_tvalid(1'b0),
    .smp_tdata(128'd0),
    .clk_core(clk_core),
    .core_rst_n(1'b0),
    .res_tvalid(res_tvalid),
    .res_tready(1'b0),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .pclk(pclk),
    .presetn(1'b0),
    .paddr(12'd0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // functional clocks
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
    forever begin
      #(APB_PERIOD / 2.0);
      pclk = pclk_running ? ~pclk : 1'b0;
    end
  end

  // expected chains
  int length [CHAINS];
  int parity [CHAINS];
  int window;

  initial begin
    window = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_parity=%%d", chain), parity[chain])) begin
        $display("SCAN SHIFT FAIL: no expected length or inversion for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > window) window = length[chain];
    end
    window += MARGIN;
  end

  // Stimulus, in four windows longer than any chain: zeros, a single one
  // followed by pairs of ones and zeros, a pseudo-random sequence, and ones.
  bit stimulus [CHAINS][];

  function automatic void make_stimulus();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      stimulus[chain] = new[4 * window];
      for (int t = 0; t < 4 * window; t++) begin
        int offset = t % window;
        case (t / window)
          0: stimulus[chain][t] = 1'b0;
          1: stimulus[chain][t] = offset == 0 ? 1'b1 : offset < 2 + chain ? 1'b0 : ((offset - chain) >> 1) & 1;
          2: begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            stimulus[chain][t] = state[0];
          end
          default: stimulus[chain][t] = 1'b1;
        endcase
      end
    end
  endfunction

  // shift mode, as the tester enters it
  task automatic enter_shift_mode();
    repeat (8) @(posedge clk_smp);
    pclk_running = 1'b0;
    wait (pclk == 1'b0);
    #(APB_PERIOD);
    scan_mode = 1'b1;
    #1.0;
    fork
      repeat (20) @(posedge clk_smp);
      repeat (20) @(posedge clk_core);
    join
    #1.0;
    scan_en = 1'b1;
    #5.0;
  endtask

  // One shift cycle: scan_in changes while scan_clk is low, scan_out is taken
  // just before the rising edge.
  logic [7:0] observed [];

  task automatic shift(input int cycles);
    observed = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][t];
      end
      #(SCAN_PERIOD / 2.0 - 0.5);
      observed[t] = scan_out;
      #0.5;
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
  endtask

  // The single one after the zeros gives the length, the level of the zeros
  // at scan_out the inversion. Every bit is then checked against the
  // expected length and inversion.
  function automatic bit check_chain(input int chain);
    logic flushed_level = observed[window - 1][chain];
    int measured = -1;
    int mismatches = 0;
    bit good = 1'b1;

    if ($isunknown(flushed_level)) begin
      $display("chain %0d: scan_out is %b after %0d zeros", chain, flushed_level, window);
      good = 1'b0;
    end else begin
      for (int t = window; t < 2 * window && measured < 0; t++) begin
        if (observed[t][chain] !== flushed_level) measured = t - window;
      end
      if (measured < 0) begin
        $display("chain %0d: the single one did not reach scan_out within %0d cycles", chain, window);
        good = 1'b0;
      end else begin
        $display("chain %0d: %0d cycles long, %s (expected %0d, %s)", chain, measured,
                 flushed_level ? "inverting" : "not inverting", length[chain],
                 parity[chain] ? "inverting" : "not inverting");
        if (measured != length[chain] || flushed_level != parity[chain][0]) good = 1'b0;
      end
    end

    for (int t = length[chain]; t < 4 * window; t++) begin
      logic expected = stimulus[chain][t - length[chain]] ^ parity[chain][0];
      if (observed[t][chain] !== expected) begin
        if (mismatches < MAX_REPORTS) begin
          $display("chain %0d: scan_out is %b in cycle %0d, expected %b", chain, observed[t][chain], t, expected);
        end
        mismatches++;
      end
    end
    if (mismatches) begin
      $display("chain %0d: %0d of %0d bits wrong", chain, mismatches, 4 * window - length[chain]);
      good = 1'b0;
    end
    return good;
  endfunction

  int failures = 0;

  initial begin
    #0.1;
    make_stimulus();
    enter_shift_mode();
    shift(4 * window);
    $display("%0d shift cycles", 4 * window);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check_chain(chain)) failures++;
    end
    if (failures) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
