// Meadowlark-SYNC preamble synchronizer.
// Four lanes correlate their samples on clk_smp and hand the words to clk_core, where they find each
// stream's timing and the end marker and keep their conjugate-product sums. On the marker the centre
// gathers the lane sums into one carrier offset and sends the result packet, under the APB registers.
module meadowlark_sync #(
    parameter WINDOW = 8
) (
    input          clk_smp,
    input          smp_rst_n,
    input          smp_tvalid,
    input  [127:0] smp_tdata,

    input          clk_core,
    input          core_rst_n,
    output         res_tvalid,
    input          res_tready,
    output [63:0]  res_tdata,
    output         res_tlast,

    input          pclk,
    input          presetn,
    // Address bits 1:0 are ignored and the scan inputs wait for the chains to be stitched.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [11:0]  paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input          psel,
    input          penable,
    input          pwrite,
    input  [31:0]  pwdata,
    output [31:0]  prdata,
    output         pready,
    output         pslverr,

    input          scan_clk,
    input          scan_mode,
    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0]   scan_out
);

    wire         smp_clock;
    wire         core_clock;
    wire         apb_clock;
    wire         scan_shift;

    wire         smp_reset_n;
    wire         core_reset_n;
    wire         apb_reset_n;
    wire         smp_reset_core_n;
    wire         core_reset_smp_n;

    wire         ctrl_enable;
    wire [3:0]   cfg_leak_shift;
    wire [3:0]   cfg_arm_segments;
    wire [7:0]   cfg_arm_ratio;
    wire [7:0]   cfg_marker_own;
    wire [7:0]   cfg_marker_coarse;
    wire         cfg_two_streams;
    wire [6:0]   cfg_shift0;
    wire [6:0]   cfg_shift1;
    wire [15:0]  cfg_holdoff;
    wire [15:0]  cfg_weight_both0;
    wire [15:0]  cfg_weight_both1;
    wire [15:0]  cfg_weight_one0;
    wire [15:0]  cfg_weight_one1;

    wire [3:0]   leak_shift;
    wire [3:0]   arm_segments;
    wire [7:0]   arm_ratio;
    wire [7:0]   marker_own;
    wire [7:0]   marker_coarse;
    wire         two_streams;
    wire [6:0]   shift0;
    wire [6:0]   shift1;
    wire [15:0]  weight_both0;
    wire [15:0]  weight_both1;
    wire [15:0]  weight_one0;
    wire [15:0]  weight_one1;

    wire         ready;
    wire         run;
    wire         freeze;
    wire         select;
    wire [15:0]  select_time;
    wire         rearm;
    wire         marker_pending;
    wire [1:0]   marker_segment;

    wire [3:0]   lane_restart;
    wire [3:0]   lane_overflow;
    wire [3:0]   lane_armed;
    wire [3:0]   lane_marker;
    wire [3:0]   lane_marker_stream;
    wire [63:0]  lane_marker_time;
    wire [63:0]  lane_timing;
    wire [3:0]   lane_sums_valid;
    wire [7:0]   lane_streams_used;
    wire [767:0] lane_sums;
    wire [3:0]   lane_used;
    wire         sums_start;
    wire [3:0]   lanes_taken;

    wire         offset_done;
    wire [23:0]  offset;
    wire         offset_valid;
    wire [1:0]   channel_valid;

    wire         packet_valid;
    wire [127:0] packet;
    wire         result_busy;

    wire         running;
    wire [69:0]  status_snapshot;
    wire         status_request;
    wire         status_acknowledge;

    // clock roots
    assign scan_shift = scan_mode & scan_en;

    clock_controller u_smp_clock (
        .clk_in    (clk_smp),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .clk_out   (smp_clock)
    );

    clock_controller u_core_clock (
        .clk_in    (clk_core),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .clk_out   (core_clock)
    );

    clock_mux u_pclk_mux (
        .clk0    (pclk),
        .clk1    (scan_clk),
        .select  (scan_shift),
        .clk_out (apb_clock)
    );

    // reset synchronizers
    reset_sync u_smp_reset (
        .clk       (smp_clock),
        .scan_mode (scan_mode),
        .rst_in_n  (smp_rst_n),
        .rst_out_n (smp_reset_n)
    );

    reset_sync u_core_reset (
        .clk       (core_clock),
        .scan_mode (scan_mode),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_reset_n)
    );

    reset_sync u_apb_reset (
        .clk       (apb_clock),
        .scan_mode (scan_mode),
        .rst_in_n  (presetn),
        .rst_out_n (apb_reset_n)
    );

    reset_sync u_smp_reset_core (
        .clk       (core_clock),
        .scan_mode (scan_mode),
        .rst_in_n  (smp_rst_n),
        .rst_out_n (smp_reset_core_n)
    );

    reset_sync u_core_reset_smp (
        .clk       (smp_clock),
        .scan_mode (scan_mode),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_reset_smp_n)
    );

    wire       lane0_valid;
    wire [5:0] lane0_pair;

    // lanes
    chain_lane #(.WINDOW(WINDOW)) u_lane0 (
        .clk_smp          (smp_clock),
        .smp_reset_n      (smp_reset_n),
        .core_reset_smp_n (core_reset_smp_n),
        .smp_tvalid       (smp_tvalid),
        .smp_tdata        (smp_tdata[31:0]),
        .clk_core         (core_clock),
        .scan_shift       (scan_shift),
        .core_reset_n     (core_reset_n),
        .smp_reset_core_n (smp_reset_core_n),
        .ready            (ready),
        .run              (run),
        .leak_shift       (leak_shift),
        .arm_segments     (arm_segments),
        .arm_ratio        (arm_ratio),
        .marker_own       (marker_own),
        .marker_coarse    (marker_coarse),
        .two_streams      (two_streams),
        .shift0           (shift0),
        .shift1           (shift1),
        .freeze           (freeze),
        .rearm            (rearm),
        .marker_pending   (marker_pending),
        .marker_segment   (marker_segment),
        .select           (select),
        .select_time      (select_time),
        .beat_valid       (lane0_valid),
        .beat_pair        (lane0_pair),
        .restart          (lane_restart[0]),
        .overflow         (lane_overflow[0]),
        .armed            (lane_armed[0]),
        .marker           (lane_marker[0]),
        .marker_stream    (lane_marker_stream[0]),
        .marker_time      (lane_marker_time[15:0]),
        .timing           (lane_timing[15:0]),
        .sums_valid       (lane_sums_valid[0]),
        .streams_used     (lane_streams_used[1:0]),
        .sums             (lane_sums[191:0])
    );

    chain_lane #(.WINDOW(WINDOW)) u_lane1 (
        .clk_smp          (smp_clock),
        .smp_reset_n      (smp_reset_n),
        .core_reset_smp_n (core_reset_smp_n),
        .smp_tvalid       (smp_tvalid),
        .smp_tdata        (smp_tdata[63:32]),
        .clk_core         (core_clock),
        .scan_shift       (scan_shift),
        .core_reset_n     (core_reset_n),
        .smp_reset_core_n (smp_reset_core_n),
        .ready            (ready),
        .run              (run),
        .leak_shift       (leak_shift),
        .arm_segments     (arm_segments),
        .arm_ratio        (arm_ratio),
        .marker_own       (marker_own),
        .marker_coarse    (marker_coarse),
        .two_streams      (two_streams),
        .shift0           (shift0),
        .shift1           (shift1),
        .freeze           (freeze),
        .rearm            (rearm),
        .marker_pending   (marker_pending),
        .marker_segment   (marker_segment),
        .select           (select),
        .select_time      (select_time),
        .beat_valid       (),
        .beat_pair        (),
        .restart          (lane_restart[1]),
        .overflow         (lane_overflow[1]),
        .armed            (lane_armed[1]),
        .marker           (lane_marker[1]),
        .marker_stream    (lane_marker_stream[1]),
        .marker_time      (lane_marker_time[31:16]),
        .timing           (lane_timing[31:16]),
        .sums_valid       (lane_sums_valid[1]),
        .streams_used     (lane_streams_used[3:2]),
        .sums             (lane_sums[383:192])
    );

    chain_lane #(.WINDOW(WINDOW)) u_lane2 (
        .clk_smp          (smp_clock),
        .smp_reset_n      (smp_reset_n),
        .core_reset_smp_n (core_reset_smp_n),
        .smp_tvalid       (smp_tvalid),
        .smp_tdata        (smp_tdata[95:64]),
        .clk_core         (core_clock),
        .scan_shift       (scan_shift),
        .core_reset_n     (core_reset_n),
        .smp_reset_core_n (smp_reset_core_n),
        .ready            (ready),
        .run              (run),
        .leak_shift       (leak_shift),
        .arm_segments     (arm_segments),
        .arm_ratio        (arm_ratio),
        .marker_own       (marker_own),
        .marker_coarse    (marker_coarse),
        .two_streams      (two_streams),
        .shift0           (shift0),
        .shift1           (shift1),
        .freeze           (freeze),
        .rearm            (rearm),
        .marker_pending   (marker_pending),
        .marker_segment   (marker_segment),
        .select           (select),
        .select_time      (select_time),
        .beat_valid       (),
        .beat_pair        (),
        .restart          (lane_restart[2]),
        .overflow         (lane_overflow[2]),
        .armed            (lane_armed[2]),
        .marker           (lane_marker[2]),
        .marker_stream    (lane_marker_stream[2]),
        .marker_time      (lane_marker_time[47:32]),
        .timing           (lane_timing[47:32]),
        .sums_valid       (lane_sums_valid[2]),
        .streams_used     (lane_streams_used[5:4]),
        .sums             (lane_sums[575:384])
    );

    chain_lane #(.WINDOW(WINDOW)) u_lane3 (
        .clk_smp          (smp_clock),
        .smp_reset_n      (smp_reset_n),
        .core_reset_smp_n (core_reset_smp_n),
        .smp_tvalid       (smp_tvalid),
        .smp_tdata        (smp_tdata[127:96]),
        .clk_core         (core_clock),
        .scan_shift       (scan_shift),
        .core_reset_n     (core_reset_n),
        .smp_reset_core_n (smp_reset_core_n),
        .ready            (ready),
        .run              (run),
        .leak_shift       (leak_shift),
        .arm_segments     (arm_segments),
        .arm_ratio        (arm_ratio),
        .marker_own       (marker_own),
        .marker_coarse    (marker_coarse),
        .two_streams      (two_streams),
        .shift0           (shift0),
        .shift1           (shift1),
        .freeze           (freeze),
        .rearm            (rearm),
        .marker_pending   (marker_pending),
        .marker_segment   (marker_segment),
        .select           (select),
        .select_time      (select_time),
        .beat_valid       (),
        .beat_pair        (),
        .restart          (lane_restart[3]),
        .overflow         (lane_overflow[3]),
        .armed            (lane_armed[3]),
        .marker           (lane_marker[3]),
        .marker_stream    (lane_marker_stream[3]),
        .marker_time      (lane_marker_time[63:48]),
        .timing           (lane_timing[63:48]),
        .sums_valid       (lane_sums_valid[3]),
        .streams_used     (lane_streams_used[7:6]),
        .sums             (lane_sums[767:576])
    );

    // lane sums into the centre
    // Every lane gives its sums in the same cycle after a select, so any of the flags starts the estimator.
    assign sums_start = |lane_sums_valid;

    assign lane_used[0] = |lane_streams_used[1:0];
    assign lane_used[1] = |lane_streams_used[3:2];
    assign lane_used[2] = |lane_streams_used[5:4];
    assign lane_used[3] = |lane_streams_used[7:6];

    offset_estimator u_offset (
        .clk           (core_clock),
        .rst_n         (core_reset_n),
        .start         (sums_start),
        .lane_used     (lane_used),
        .lane_sums     (lane_sums),
        .weight_both0  (weight_both0),
        .weight_both1  (weight_both1),
        .weight_one0   (weight_one0),
        .weight_one1   (weight_one1),
        .done          (offset_done),
        .offset        (offset),
        .offset_valid  (offset_valid),
        .channel_valid (channel_valid),
        .lanes_used    (lanes_taken)
    );

    // sequencer
    sequencer u_seq (
        .clk                      (core_clock),
        .rst_n                    (core_reset_n),
        .enable_async             (ctrl_enable),
        .cfg_leak_shift           (cfg_leak_shift),
        .cfg_arm_segments         (cfg_arm_segments),
        .cfg_arm_ratio            (cfg_arm_ratio),
        .cfg_marker_own           (cfg_marker_own),
        .cfg_marker_coarse        (cfg_marker_coarse),
        .cfg_two_streams          (cfg_two_streams),
        .cfg_shift0               (cfg_shift0),
        .cfg_shift1               (cfg_shift1),
        .cfg_holdoff              (cfg_holdoff),
        .cfg_weight_both0         (cfg_weight_both0),
        .cfg_weight_both1         (cfg_weight_both1),
        .cfg_weight_one0          (cfg_weight_one0),
        .cfg_weight_one1          (cfg_weight_one1),
        .leak_shift               (leak_shift),
        .arm_segments             (arm_segments),
        .arm_ratio                (arm_ratio),
        .marker_own               (marker_own),
        .marker_coarse            (marker_coarse),
        .two_streams              (two_streams),
        .shift0                   (shift0),
        .shift1                   (shift1),
        .holdoff                  (),
        .weight_both0             (weight_both0),
        .weight_both1             (weight_both1),
        .weight_one0              (weight_one0),
        .weight_one1              (weight_one1),
        .lane0_valid              (lane0_valid),
        .lane0_pair               (lane0_pair),
        .lane_restart             (lane_restart),
        .lane_overflow            (lane_overflow),
        .lane_armed               (lane_armed),
        .lane_marker              (lane_marker),
        .lane_marker_stream       (lane_marker_stream),
        .lane_marker_time         (lane_marker_time),
        .lane_timing              (lane_timing),
        .ready                    (ready),
        .run                      (run),
        .freeze                   (freeze),
        .select                   (select),
        .select_time              (select_time),
        .rearm                    (rearm),
        .marker_pending           (marker_pending),
        .marker_segment           (marker_segment),
        .lane_used                (lanes_taken),
        .offset_done              (offset_done),
        .offset                   (offset),
        .offset_valid             (offset_valid),
        .channel_valid            (channel_valid),
        .packet_valid             (packet_valid),
        .packet                   (packet),
        .result_busy              (result_busy),
        .running                  (running),
        .status_snapshot          (status_snapshot),
        .status_request           (status_request),
        .status_acknowledge_async (status_acknowledge)
    );

    // result stream
    result_stream u_result (
        .clk          (core_clock),
        .rst_n        (core_reset_n),
        .packet_valid (packet_valid),
        .packet       (packet),
        .busy         (result_busy),
        .res_tvalid   (res_tvalid),
        .res_tready   (res_tready),
        .res_tdata    (res_tdata),
        .res_tlast    (res_tlast)
    );

    // registers
    apb_regs u_regs (
        .pclk                 (apb_clock),
        .rst_n                (apb_reset_n),
        .presetn              (presetn),
        .paddr                (paddr[11:2]),
        .psel                 (psel),
        .penable              (penable),
        .pwrite               (pwrite),
        .pwdata               (pwdata),
        .prdata               (prdata),
        .pready               (pready),
        .pslverr              (pslverr),
        .ctrl_enable          (ctrl_enable),
        .cfg_leak_shift       (cfg_leak_shift),
        .cfg_arm_segments     (cfg_arm_segments),
        .cfg_arm_ratio        (cfg_arm_ratio),
        .cfg_marker_own       (cfg_marker_own),
        .cfg_marker_coarse    (cfg_marker_coarse),
        .cfg_two_streams      (cfg_two_streams),
        .cfg_shift0           (cfg_shift0),
        .cfg_shift1           (cfg_shift1),
        .cfg_holdoff          (cfg_holdoff),
        .cfg_weight_both0     (cfg_weight_both0),
        .cfg_weight_both1     (cfg_weight_both1),
        .cfg_weight_one0      (cfg_weight_one0),
        .cfg_weight_one1      (cfg_weight_one1),
        .running_async        (running),
        .status_snapshot      (status_snapshot),
        .status_request_async (status_request),
        .status_acknowledge   (status_acknowledge)
    );

    // scan chains are not stitched yet
    assign scan_out = 8'd0;

endmodule
