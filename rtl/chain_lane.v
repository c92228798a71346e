// One chain-channel lane, from its 32 bits of the sample input to its lane sums.
// The input register and the correlator run on clk_smp, the FIFO crosses into clk_core, and the
// accumulator, stream timing and estimator lane run there. The estimator outputs are registered once
// more at the lane end of their way to the centre, so sums_valid follows select by three cycles.
module chain_lane #(
    parameter WINDOW = 16
) (
    input          clk_smp,
    input          smp_reset_n,
    input          core_reset_smp_n,
    input          smp_tvalid,
    input  [31:0]  smp_tdata,

    input          clk_core,
    input          scan_shift,
    input          core_reset_n,
    input          smp_reset_core_n,

    input          ready,
    input          run,
    input  [3:0]   leak_shift,
    input  [3:0]   arm_segments,
    input  [7:0]   arm_ratio,
    input  [7:0]   marker_own,
    input  [7:0]   marker_coarse,
    input          two_streams,
    input  [6:0]   shift0,
    input  [6:0]   shift1,
    input          freeze,
    input          rearm,
    input          marker_pending,
    input  [1:0]   marker_segment,
    input          select,
    input  [15:0]  select_time,

    output         beat_valid,
    output [5:0]   beat_pair,
    output         restart,
    output         overflow,
    output         armed,
    output         marker,
    output         marker_stream,
    output [15:0]  marker_time,
    output [15:0]  timing,

    output reg         sums_valid,
    output reg [1:0]   streams_used,
    output reg [191:0] sums
);

    reg         input_valid;
    reg  [31:0] input_data;

    wire        correlator_valid;
    wire [104:0] correlator_word;

    wire        fifo_write_reset_n;
    wire        fifo_read_reset_n;
    wire        fifo_valid;
    wire [104:0] fifo_word;

    wire        stop;

    wire        accumulator_valid;
    wire        accumulator_start;
    wire [5:0]  accumulator_pair;
    wire [31:0] accumulator_sum_even;
    wire [31:0] accumulator_sum_odd;
    wire [15:0] accumulator_gb_even;
    wire [15:0] accumulator_gb_odd;
    wire        accumulator_rise;
    wire [15:0] accumulator_mag_even;
    wire [15:0] accumulator_mag_odd;
    wire [1:0]  accumulator_slot;
    wire [15:0] accumulator_time;
    wire        history_full;

    wire        hist_even_ren;
    wire [6:0]  hist_even_raddr;
    wire [63:0] hist_even_rdata;
    wire        hist_odd_ren;
    wire [6:0]  hist_odd_raddr;
    wire [63:0] hist_odd_rdata;

    wire [1:0]  pass_start;
    wire [15:0] pass_tag0;
    wire [15:0] pass_tag1;
    wire [1:0]  pass_slot0;
    wire [1:0]  pass_slot1;
    wire [6:0]  window_start0;
    wire [6:0]  window_start1;
    wire [3:0]  operand_shift;
    wire        timing_disarm;
    wire        restart_beat;
    wire        pass_cancel;
    wire        pass_drop;
    wire        pass_discard;
    wire        passes_kept;

    wire        estimator_valid;
    wire [1:0]  estimator_streams;
    wire [191:0] estimator_sums;

    // sample input register
    // The data bits need no reset, because the correlator holds its outputs invalid for 64 valid beats
    // after a reset or a gap.
    always @(posedge clk_smp) begin
        if (!smp_reset_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= smp_tvalid;
        end
    end

    always @(posedge clk_smp) begin
        input_data <= smp_tdata;
    end

    golay_correlator u_corr (
        .clk       (clk_smp),
        .rst_n     (smp_reset_n),
        .in_valid  (input_valid),
        .in_data   (input_data),
        .out_valid (correlator_valid),
        .out_word  (correlator_word)
    );

    // FIFO sides are flushed while either domain is in reset
    assign fifo_write_reset_n = smp_reset_n & core_reset_smp_n;
    assign fifo_read_reset_n = core_reset_n & smp_reset_core_n;

    cdc_fifo #(.WIDTH(105)) u_fifo (
        .wr_clk      (clk_smp),
        .wr_rst_n    (fifo_write_reset_n),
        .test_enable (scan_shift),
        .wr_valid    (correlator_valid),
        .wr_data     (correlator_word),
        .rd_clk      (clk_core),
        .rd_rst_n    (fifo_read_reset_n),
        .rd_valid    (fifo_valid),
        .rd_data     (fifo_word)
    );

    // core-domain lane
    assign stop = ~ready;

    // beat seen by the sequencer when it starts the lanes
    assign beat_valid = fifo_valid;
    assign beat_pair = fifo_word[101:96];

    segment_accumulator u_accum (
        .clk             (clk_core),
        .rst_n           (core_reset_n),
        .stop            (stop),
        .run             (run),
        .in_valid        (fifo_valid),
        .in_word         (fifo_word),
        .leak_shift      (leak_shift),
        .hist_even_ren   (hist_even_ren),
        .hist_even_raddr (hist_even_raddr),
        .hist_even_rdata (hist_even_rdata),
        .hist_odd_ren    (hist_odd_ren),
        .hist_odd_raddr  (hist_odd_raddr),
        .hist_odd_rdata  (hist_odd_rdata),
        .out_valid       (accumulator_valid),
        .out_start       (accumulator_start),
        .out_pair        (accumulator_pair),
        .out_sum_even    (accumulator_sum_even),
        .out_sum_odd     (accumulator_sum_odd),
        .out_gb_even     (accumulator_gb_even),
        .out_gb_odd      (accumulator_gb_odd),
        .out_rise        (accumulator_rise),
        .out_mag_even    (accumulator_mag_even),
        .out_mag_odd     (accumulator_mag_odd),
        .out_slot        (accumulator_slot),
        .out_time        (accumulator_time),
        .history_full    (history_full),
        .overflow_event  (overflow)
    );

    assign restart = accumulator_start;

    stream_timing #(.WINDOW(WINDOW)) u_timing (
        .clk           (clk_core),
        .test_enable   (scan_shift),
        .rst_n         (core_reset_n),
        .stop          (stop),
        .in_valid      (accumulator_valid),
        .in_start      (accumulator_start),
        .in_pair       (accumulator_pair),
        .in_sum_even   (accumulator_sum_even),
        .in_sum_odd    (accumulator_sum_odd),
        .in_gb_even    (accumulator_gb_even),
        .in_gb_odd     (accumulator_gb_odd),
        .in_rise       (accumulator_rise),
        .in_mag_even   (accumulator_mag_even),
        .in_mag_odd    (accumulator_mag_odd),
        .in_slot       (accumulator_slot),
        .in_time       (accumulator_time),
        .history_full  (history_full),
        .leak_shift    (leak_shift),
        .arm_segments  (arm_segments),
        .arm_ratio     (arm_ratio),
        .marker_own    (marker_own),
        .marker_coarse (marker_coarse),
        .two_streams   (two_streams),
        .shift0        (shift0),
        .shift1        (shift1),
        .freeze        (freeze),
        .rearm         (rearm),
        .armed         (armed),
        .disarm        (timing_disarm),
        .timing        (timing),
        .marker        (marker),
        .marker_stream (marker_stream),
        .marker_time   (marker_time),
        .pass_start    (pass_start),
        .pass_tag0     (pass_tag0),
        .pass_tag1     (pass_tag1),
        .pass_slot0    (pass_slot0),
        .pass_slot1    (pass_slot1),
        .window_start0 (window_start0),
        .window_start1 (window_start1),
        .operand_shift (operand_shift)
    );

    // held disarm
    // Passes are fixed at the marker, so a lane that disarms at the end of the marker's segment, or
    // while a marker waits for its select, keeps its passes until the select. A disarm with no
    // marker pending clears them once a marker of the same beat in a lane up to one beat behind would
    // have reached the sequencer. A restart or a rearm clears them at once, held or not, and the
    // disarm pulse that follows the restart of an armed lane then holds nothing.
    localparam [2:0] HOLD_CYCLES = 3'd7;

    reg       held;
    reg [2:0] held_wait;
    reg [1:0] ended_segment;
    wire      released = held & (select | (~marker_pending & held_wait == 3'd0));

    assign restart_beat = accumulator_valid & accumulator_start;

    always @(posedge clk_core) begin
        if (!core_reset_n || stop || rearm || restart_beat || released) begin
            held <= 1'b0;
        end else if (timing_disarm) begin
            held <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (!core_reset_n) begin
            held_wait <= 3'd0;
        end else if (timing_disarm) begin
            held_wait <= HOLD_CYCLES;
        end else if (held_wait != 3'd0) begin
            held_wait <= held_wait - 3'd1;
        end
    end

    // Lanes disarm only at a segment end, so this holds the segment of a held disarm.
    always @(posedge clk_core) begin
        if (accumulator_valid && accumulator_pair == 6'd63) begin
            ended_segment <= accumulator_time[8:7];
        end
    end

    // A marker lies within one segment of a held disarm, so the low two bits of their segments
    // order them. A marker in the segment after the disarm takes no pass of this lane: its select is
    // held back, and it gives neither sums nor their flag. The marker's own lane is never held back,
    // so its flag still starts the estimator.
    assign pass_discard = held & (ended_segment - marker_segment == 2'b11);
    // A running pass stops on every disarm, because the marker cannot take it.
    assign pass_cancel = rearm | timing_disarm;
    assign pass_drop = rearm | restart_beat | released;

    // no kept pass in a disarmed lane but while its disarm is held
    always @(posedge clk_core) begin
        if (core_reset_n && run) begin
            assert (!(passes_kept && !armed && !held && !timing_disarm));
        end
    end

    estimator_lane #(.WINDOW(WINDOW)) u_estim (
        .clk             (clk_core),
        .test_enable     (scan_shift),
        .rst_n           (core_reset_n),
        .stop            (stop),
        .cancel          (pass_cancel),
        .drop            (pass_drop),
        .pass_start      (pass_start),
        .pass_tag0       (pass_tag0),
        .pass_tag1       (pass_tag1),
        .pass_slot0      (pass_slot0),
        .pass_slot1      (pass_slot1),
        .window_start0   (window_start0),
        .window_start1   (window_start1),
        .operand_shift   (operand_shift),
        .hist_even_ren   (hist_even_ren),
        .hist_even_raddr (hist_even_raddr),
        .hist_even_rdata (hist_even_rdata),
        .hist_odd_ren    (hist_odd_ren),
        .hist_odd_raddr  (hist_odd_raddr),
        .hist_odd_rdata  (hist_odd_rdata),
        .freeze          (freeze),
        .select          (select & ~pass_discard),
        .select_time     (select_time),
        .kept            (passes_kept),
        .sums_valid      (estimator_valid),
        .streams_used    (estimator_streams),
        .sums            (estimator_sums)
    );

    // lane end of the transport to the centre
    // The sums have no reset, because they are loaded in every cycle and taken only with sums_valid.
    always @(posedge clk_core) begin
        if (!core_reset_n) begin
            sums_valid <= 1'b0;
            streams_used <= 2'b00;
        end else begin
            sums_valid <= estimator_valid;
            streams_used <= estimator_streams;
        end
    end

    always @(posedge clk_core) begin
        sums <= estimator_sums;
    end

endmodule
