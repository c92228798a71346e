// Capture pulses and mode changes of both clock controllers, over 1,000 trigger phases of each clock
`timescale 1ns/1fs

// Controllers: the RTL, or those cut out of a netlist
`ifndef SMP_CONTROLLER
`define SMP_CONTROLLER clock_controller
`endif
`ifndef CORE_CONTROLLER
`define CORE_CONTROLLER clock_controller
`endif

module clock_controller_pulse_tb;
  localparam real SMP_PERIOD = 1.1364;
  localparam real CORE_PERIOD = 1.0;
  localparam real SCAN_HALF = 5.0;
  localparam real TOLERANCE = 0.001;
  localparam integer PHASES = 1000;

  localparam integer NONE = 0;
  localparam integer FUNCTIONAL = 1;
  localparam integer SCAN = 2;
  localparam integer QUIET = 3;

  reg clk_smp = 1'b0;
  reg clk_core = 1'b0;
  reg scan_clk = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg checking = 1'b0;
  integer expected_source = NONE;

  wire smp_out;
  wire core_out;

  `SMP_CONTROLLER u_smp_clock (
    .clk_in(clk_smp),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk_out(smp_out)
  );

  `CORE_CONTROLLER u_core_clock (
    .clk_in(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk_out(core_out)
  );

  pulse_monitor #(.PERIOD(SMP_PERIOD), .TOLERANCE(TOLERANCE)) u_smp_monitor (
    .clk_in(clk_smp),
    .clk_out(smp_out),
    .checking(checking)
  );

  pulse_monitor #(.PERIOD(CORE_PERIOD), .TOLERANCE(TOLERANCE)) u_core_monitor (
    .clk_in(clk_core),
    .clk_out(core_out),
    .checking(checking)
  );

  // Clocks
  initial begin
    #0.3;
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #0.2503;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  // Output against its expected source, in the middle of every phase
  integer mismatches = 0;

  task report_mismatch(input [8*16:1] controller, input actual, input expected);
    begin
      mismatches = mismatches + 1;
      if (mismatches <= 10)
        $display("%0s: clk_out %b where %b was expected (source %0d) at %0.3f ns",
                 controller, actual, expected, expected_source, $realtime);
    end
  endtask

  always @(clk_smp) begin
    #(SMP_PERIOD / 4.0);
    if (checking && expected_source == FUNCTIONAL && smp_out !== clk_smp)
      report_mismatch("u_smp_clock", smp_out, clk_smp);
    if (checking && expected_source == QUIET && smp_out !== 1'b0)
      report_mismatch("u_smp_clock", smp_out, 1'b0);
  end

  always @(clk_core) begin
    #(CORE_PERIOD / 4.0);
    if (checking && expected_source == FUNCTIONAL && core_out !== clk_core)
      report_mismatch("u_core_clock", core_out, clk_core);
    if (checking && expected_source == QUIET && core_out !== 1'b0)
      report_mismatch("u_core_clock", core_out, 1'b0);
  end

  always @(scan_clk) begin
    #1.0;
    if (checking && expected_source == SCAN && smp_out !== scan_clk)
      report_mismatch("u_smp_clock", smp_out, scan_clk);
    if (checking && expected_source == SCAN && core_out !== scan_clk)
      report_mismatch("u_core_clock", core_out, scan_clk);
  end

  // Stimulus tasks
  task wait_phase(input integer reference, input integer step);
    begin
      if (reference == 0) begin
        @(posedge clk_smp);
        #(SMP_PERIOD * step / PHASES);
      end else begin
        @(posedge clk_core);
        #(CORE_PERIOD * step / PHASES);
      end
    end
  endtask

  task wait_cycles(input integer cycles);
    begin
      #(SMP_PERIOD * cycles);
    end
  endtask

  task scan_pulses(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        #(SCAN_HALF);
        scan_clk = 1'b1;
        #(SCAN_HALF);
        scan_clk = 1'b0;
      end
      #(SCAN_HALF);
    end
  endtask

  // Capture check of one controller
  integer triggers = 0;
  integer smp_good = 0;
  integer core_good = 0;
  integer smp_rises_before;
  integer core_rises_before;
  integer scan_rises;

  function two_full_pulses(input integer rises, input real period, input real first_rise,
                           input real second_rise, input real first_high, input real second_high);
    begin
      two_full_pulses = rises == 2
        && second_rise - first_rise > period - TOLERANCE
        && second_rise - first_rise < period + TOLERANCE
        && first_high > period / 2.0 - TOLERANCE
        && first_high < period / 2.0 + TOLERANCE
        && second_high > period / 2.0 - TOLERANCE
        && second_high < period / 2.0 + TOLERANCE;
    end
  endfunction

  task check_capture(input integer reference, input integer step);
    integer smp_rises;
    integer core_rises;
    begin
      smp_rises = u_smp_monitor.rises - smp_rises_before;
      core_rises = u_core_monitor.rises - core_rises_before;
      if (two_full_pulses(smp_rises, SMP_PERIOD, u_smp_monitor.previous_rise, u_smp_monitor.last_rise,
                          u_smp_monitor.previous_high, u_smp_monitor.last_high))
        smp_good = smp_good + 1;
      else if (triggers - smp_good <= 10)
        $display("u_smp_clock: %0d pulses after the trigger at phase %0d/%0d of %0s",
                 smp_rises, step, PHASES, reference ? "clk_core" : "clk_smp");
      if (two_full_pulses(core_rises, CORE_PERIOD, u_core_monitor.previous_rise, u_core_monitor.last_rise,
                          u_core_monitor.previous_high, u_core_monitor.last_high))
        core_good = core_good + 1;
      else if (triggers - core_good <= 10)
        $display("u_core_clock: %0d pulses after the trigger at phase %0d/%0d of %0s",
                 core_rises, step, PHASES, reference ? "clk_core" : "clk_smp");
    end
  endtask

  // One pass through every mode, with the trigger at the given phase of the reference clock
  integer scan_misses = 0;

  task test_sequence(input integer reference, input integer step);
    begin
      wait_phase(reference, (step * 617) % PHASES);
      expected_source = NONE;
      scan_mode = 1'b1;
      wait_cycles(12);
      expected_source = QUIET;
      wait_cycles(8);

      wait_phase(reference, (step * 373 + 211) % PHASES);
      expected_source = SCAN;
      scan_en = 1'b1;
      smp_rises_before = u_smp_monitor.rises;
      core_rises_before = u_core_monitor.rises;
      scan_rises = 3;
      scan_pulses(scan_rises);
      if (u_smp_monitor.rises - smp_rises_before != scan_rises
          || u_core_monitor.rises - core_rises_before != scan_rises) begin
        scan_misses = scan_misses + 1;
        if (scan_misses <= 10)
          $display("shift: %0d and %0d pulses for %0d scan_clk pulses at %0.3f ns",
                   u_smp_monitor.rises - smp_rises_before, u_core_monitor.rises - core_rises_before,
                   scan_rises, $realtime);
      end

      wait_phase(reference, step);
      expected_source = NONE;
      smp_rises_before = u_smp_monitor.rises;
      core_rises_before = u_core_monitor.rises;
      scan_en = 1'b0;
      triggers = triggers + 1;
      wait_cycles(20);
      check_capture(reference, step);
      expected_source = QUIET;
      wait_cycles(8);

      wait_phase(reference, (step * 229 + 500) % PHASES);
      expected_source = NONE;
      scan_mode = 1'b0;
      wait_cycles(12);
      expected_source = FUNCTIONAL;
      wait_cycles(8);
    end
  endtask

  integer reference;
  integer step;

  initial begin
    // The controllers have no reset, so their registers start unknown and settle on the running clock
    wait_cycles(10);
    checking = 1'b1;
    expected_source = FUNCTIONAL;
    wait_cycles(10);

    for (reference = 0; reference < 2; reference = reference + 1)
      for (step = 0; step < PHASES; step = step + 1)
        test_sequence(reference, step);

    $display("scan_en fell at %0d phases of each clock's period, first of clk_smp, then of clk_core", PHASES);
    $display("u_smp_clock: %0d triggers, %0d with exactly two full-width pulses, %0d short phases, %0d unknown values",
             triggers, smp_good, u_smp_monitor.short_phases, u_smp_monitor.unknown_values);
    $display("u_core_clock: %0d triggers, %0d with exactly two full-width pulses, %0d short phases, %0d unknown values",
             triggers, core_good, u_core_monitor.short_phases, u_core_monitor.unknown_values);
    $display("shift sequences with a wrong pulse count: %0d, outputs off their source: %0d", scan_misses, mismatches);
    $display("RESULT u_smp_clock %0d %0d %0d %0.3f %0.3f %0d %0d", triggers, smp_good, u_smp_monitor.rises,
             u_smp_monitor.shortest_high, u_smp_monitor.shortest_low, u_smp_monitor.short_phases,
             u_smp_monitor.unknown_values);
    $display("RESULT u_core_clock %0d %0d %0d %0.3f %0.3f %0d %0d", triggers, core_good, u_core_monitor.rises,
             u_core_monitor.shortest_high, u_core_monitor.shortest_low, u_core_monitor.short_phases,
             u_core_monitor.unknown_values);
    if (triggers == 2 * PHASES && smp_good == triggers && core_good == triggers
        && u_smp_monitor.short_phases == 0 && u_core_monitor.short_phases == 0
        && u_smp_monitor.unknown_values == 0 && u_core_monitor.unknown_values == 0
        && scan_misses == 0 && mismatches == 0) begin
      $display("PULSE TEST PASS");
      $finish;
    end else begin
      $display("PULSE TEST FAIL");
      $fatal(1);
    end
  end
endmodule
