// Sequencer of the core domain: Stopped, Search, Report and Hold-off, the result packet, and the
// configuration and status crossings. The first marker freezes the lanes, and the markers of the
// next ten cycles are weighed with it, so that the earliest by lane time wins. The select pulse
// then carries the estimated start of the -Ga128 block of the winner. The offset estimator's done
// hands the packet to the result stream, or counts it as dropped when the stream is still busy,
// and Hold-off runs before the lanes rearm.
module sequencer (
    input          clk,
    input          rst_n,
    input          enable_async,
    input  [3:0]   cfg_leak_shift,
    input  [3:0]   cfg_arm_segments,
    input  [7:0]   cfg_arm_ratio,
    input  [7:0]   cfg_marker_own,
    input  [7:0]   cfg_marker_coarse,
    input          cfg_two_streams,
    input  [6:0]   cfg_shift0,
    input  [6:0]   cfg_shift1,
    input  [15:0]  cfg_holdoff,
    input  [15:0]  cfg_weight_both0,
    input  [15:0]  cfg_weight_both1,
    input  [15:0]  cfg_weight_one0,
    input  [15:0]  cfg_weight_one1,
    output [3:0]   leak_shift,
    output [3:0]   arm_segments,
    output [7:0]   arm_ratio,
    output [7:0]   marker_own,
    output [7:0]   marker_coarse,
    output         two_streams,
    output [6:0]   shift0,
    output [6:0]   shift1,
    output [15:0]  holdoff,
    output [15:0]  weight_both0,
    output [15:0]  weight_both1,
    output [15:0]  weight_one0,
    output [15:0]  weight_one1,
    input          lane0_valid,
    input  [5:0]   lane0_pair,
    input  [3:0]   lane_restart,
    input  [3:0]   lane_overflow,
    input  [3:0]   lane_armed,
    input  [3:0]   lane_marker,
    input  [3:0]   lane_marker_stream,
    input  [63:0]  lane_marker_time,
    input  [63:0]  lane_timing,
    output         ready,
    output         run,
    output         freeze,
    output         select,
    output [15:0]  select_time,
    output         rearm,
    output         marker_pending,
    output [1:0]   marker_segment,
    input  [3:0]   lane_used,
    input          offset_done,
    input  [23:0]  offset,
    input          offset_valid,
    input  [1:0]   channel_valid,
    output         packet_valid,
    output [127:0] packet,
    input          result_busy,
    output         running,
    output [69:0]  status_snapshot,
    output         status_request,
    input          status_acknowledge_async
);

    localparam [1:0] STOPPED = 2'd0;
    localparam [1:0] SEARCH = 2'd1;
    localparam [1:0] REPORT = 2'd2;
    localparam [1:0] HOLDOFF = 2'd3;

    // crossings from pclk
    wire enable;
    wire acknowledge;

    sync_2ff #(.WIDTH(1)) u_enable_sync (
        .clk (clk),
        .d   (enable_async),
        .q   (enable)
    );

    sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
        .clk (clk),
        .d   (status_acknowledge_async),
        .q   (acknowledge)
    );

    // configuration copies
    // They follow the pclk registers while the core is stopped or in reset, and hold while it
    // runs, so software changes the configuration only with ENABLE low.
    reg [3:0]  leak_shift_copy;
    reg [3:0]  arm_segments_copy;
    reg [7:0]  arm_ratio_copy;
    reg [7:0]  marker_own_copy;
    reg [7:0]  marker_coarse_copy;
    reg        two_streams_copy;
    reg [6:0]  shift0_copy;
    reg [6:0]  shift1_copy;
    reg [15:0] holdoff_copy;
    reg [15:0] weight_both0_copy;
    reg [15:0] weight_both1_copy;
    reg [15:0] weight_one0_copy;
    reg [15:0] weight_one1_copy;

    always @(posedge clk) begin
        if (!rst_n || !enable) begin
            leak_shift_copy <= cfg_leak_shift;
            arm_segments_copy <= cfg_arm_segments;
            arm_ratio_copy <= cfg_arm_ratio;
            marker_own_copy <= cfg_marker_own;
            marker_coarse_copy <= cfg_marker_coarse;
            two_streams_copy <= cfg_two_streams;
            shift0_copy <= cfg_shift0;
            shift1_copy <= cfg_shift1;
            holdoff_copy <= cfg_holdoff;
            weight_both0_copy <= cfg_weight_both0;
            weight_both1_copy <= cfg_weight_both1;
            weight_one0_copy <= cfg_weight_one0;
            weight_one1_copy <= cfg_weight_one1;
        end
    end

    assign leak_shift = leak_shift_copy;
    assign arm_segments = arm_segments_copy;
    assign arm_ratio = arm_ratio_copy;
    assign marker_own = marker_own_copy;
    assign marker_coarse = marker_coarse_copy;
    assign two_streams = two_streams_copy;
    assign shift0 = shift0_copy;
    assign shift1 = shift1_copy;
    assign holdoff = holdoff_copy;
    assign weight_both0 = weight_both0_copy;
    assign weight_both1 = weight_both1_copy;
    assign weight_one0 = weight_one0_copy;
    assign weight_one1 = weight_one1_copy;

    // lane markers at the centre
    // The markers cross the strip from every lane column, so they are registered here before the
    // arbitration compares their lane times.
    reg [3:0]  marker_seen;
    reg [3:0]  marker_stream_seen;
    reg [63:0] marker_time_seen;
    reg [63:0] timing_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            marker_seen <= 4'd0;
        end else begin
            marker_seen <= lane_marker;
        end
    end

    always @(posedge clk) begin
        marker_stream_seen <= lane_marker_stream;
        marker_time_seen <= lane_marker_time;
        timing_seen <= lane_timing;
    end

    // phases
    reg [1:0]  phase;
    reg [3:0]  window;
    reg        selected;
    reg        pending;
    reg [15:0] hold_count;

    reg        ready_state;
    reg [2:0]  ready_cycles;

    wire restart = |lane_restart;
    wire active = enable && phase != STOPPED && !restart;
    wire taking = active && (phase == SEARCH || (phase == REPORT && window != 4'd0));
    wire marked = active && phase == SEARCH && |marker_seen;
    wire lane0_middle = lane0_valid && lane0_pair == 6'd32;

    // marker arbitration
    // Every marker taken is weighed against the others of its cycle and, in Report, against the
    // earliest one so far. Lane times are compared by the sign of their difference, since they
    // wrap. On equal times the lower lane, then stream 0, comes first.
    reg [1:0]  best_lane;
    reg        best_stream;
    reg [15:0] best_time;
    reg [15:0] best_boundary;

    // first lane time strictly before the second
    function earlier(input [15:0] first, input [15:0] second);
        reg [14:0] rest_unused;
        begin
            {earlier, rest_unused} = first - second;
        end
    endfunction

    wire [3:0]  taken = {4{taking}} & marker_seen;
    wire [63:0] boundaries;
    wire [15:0] lane_time [0:3];
    wire [3:0]  before_best;
    genvar      lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : candidate
            wire [6:0]  shift = marker_stream_seen[lane] ? shift1_copy : shift0_copy;
            wire [2:0]  order = {lane[1:0], marker_stream_seen[lane]};

            assign lane_time[lane] = marker_time_seen[16*lane +: 16];
            assign boundaries[16*lane +: 16] = lane_time[lane] - {7'd0, 2'b10, shift};
            assign before_best[lane] = earlier(lane_time[lane], best_time) || (lane_time[lane] == best_time && order < {best_lane, best_stream});
        end
    endgenerate

    wire ahead_1_0 = earlier(lane_time[1], lane_time[0]);
    wire ahead_2_0 = earlier(lane_time[2], lane_time[0]);
    wire ahead_2_1 = earlier(lane_time[2], lane_time[1]);
    wire ahead_3_0 = earlier(lane_time[3], lane_time[0]);
    wire ahead_3_1 = earlier(lane_time[3], lane_time[1]);
    wire ahead_3_2 = earlier(lane_time[3], lane_time[2]);
    wire [3:0]  beats_held = (phase == REPORT) ? before_best : 4'b1111;
    wire [3:0]  wins;

    assign wins[0] = taken[0] && beats_held[0] && !(taken[1] && ahead_1_0) && !(taken[2] && ahead_2_0) && !(taken[3] && ahead_3_0);
    assign wins[1] = taken[1] && beats_held[1] && !(taken[0] && !ahead_1_0) && !(taken[2] && ahead_2_1) && !(taken[3] && ahead_3_1);
    assign wins[2] = taken[2] && beats_held[2] && !(taken[0] && !ahead_2_0) && !(taken[1] && !ahead_2_1) && !(taken[3] && ahead_3_2);
    assign wins[3] = taken[3] && beats_held[3] && !(taken[0] && !ahead_3_0) && !(taken[1] && !ahead_3_1) && !(taken[2] && !ahead_3_2);

    integer index;

    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (wins[index]) begin
                best_lane <= index[1:0];
                best_stream <= marker_stream_seen[index];
                best_time <= lane_time[index];
                best_boundary <= boundaries[16*index +: 16];
            end
        end
    end

    // lane start
    // Run rises only while lane 0 is half a segment from lag pair 0, so every lane, whose FIFO is
    // at most one beat apart, starts on the same beat. A restart word starts the lanes as soon as
    // ready is high, but one that comes fewer than READY_SETTLED cycles after ready rose may have
    // found some lanes still stopped, so the lanes are stopped for a cycle and wait for lag pair 32.
    localparam [2:0] READY_SETTLED = 3'd7;

    wire restart_settled = ready_cycles == READY_SETTLED;
    wire restart_early = phase == STOPPED && restart && !restart_settled;
    wire start_search = lane0_middle || (restart && restart_settled);

    always @(posedge clk) begin
        ready_state <= enable && !restart_early;
    end

    // Every lane leaves a core-domain reset in the same cycle, so ready counts as settled then.
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_cycles <= READY_SETTLED;
        end else if (!ready_state) begin
            ready_cycles <= 3'd0;
        end else if (!restart_settled) begin
            ready_cycles <= ready_cycles + 3'd1;
        end
    end

    // phase control
    wire select_next = active && phase == REPORT && !selected && !pending && window <= 4'd1;
    wire reported = active && phase == REPORT && selected && offset_done;
    wire hold_over = active && phase == HOLDOFF && hold_count <= 16'd1;

    always @(posedge clk) begin
        if (!rst_n || !enable) begin
            phase <= STOPPED;
        end else if (phase == STOPPED) begin
            if (start_search) begin
                phase <= SEARCH;
            end
        end else if (restart) begin
            phase <= SEARCH;
        end else if (marked) begin
            phase <= REPORT;
        end else if (reported) begin
            phase <= HOLDOFF;
        end else if (hold_over) begin
            phase <= SEARCH;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            window <= 4'd0;
        end else if (marked) begin
            window <= 4'd10;
        end else if (window != 4'd0) begin
            window <= window - 4'd1;
        end
    end

    // A selection whose sums are still in the estimator delays the next select, so every done
    // in Report answers the select of that Report.
    always @(posedge clk) begin
        if (!rst_n || !enable) begin
            pending <= 1'b0;
        end else if (select_next) begin
            pending <= 1'b1;
        end else if (offset_done) begin
            pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || marked) begin
            selected <= 1'b0;
        end else if (select_next) begin
            selected <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_count <= 16'd0;
        end else if (reported) begin
            hold_count <= holdoff_copy;
        end else if (phase == HOLDOFF) begin
            hold_count <= hold_count - 16'd1;
        end
    end

    // lane control
    reg select_pulse;
    reg rearm_pulse;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_pulse <= 1'b0;
            rearm_pulse <= 1'b0;
        end else begin
            select_pulse <= select_next;
            rearm_pulse <= hold_over;
        end
    end

    assign ready = ready_state;
    assign run = phase != STOPPED;
    assign freeze = phase[1];
    assign select = select_pulse;
    assign select_time = best_boundary;
    assign rearm = rearm_pulse;
    assign marker_pending = phase == REPORT && !selected;
    assign marker_segment = best_time[8:7];

    // timing of every lane before the first marker
    reg [63:0] timing;

    always @(posedge clk) begin
        if (phase == SEARCH) begin
            timing <= timing_seen;
        end
    end

    // counters and flags
    reg [7:0]  results;
    reg [7:0]  dropped;
    reg [3:0]  overflow;
    reg [23:0] last_offset;
    reg        last_offset_valid;
    reg [15:0] last_marker_time;
    reg [1:0]  last_marker_lane;
    reg        last_marker_stream;

    reg enable_before;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_before <= 1'b0;
        end else begin
            enable_before <= enable;
        end
    end

    // A report in which no lane had a pass to take makes no packet.
    wire result = reported && |lane_used;
    wire handed = result && !result_busy;
    wire lost = result && result_busy;
    wire rising = enable && !enable_before;

    always @(posedge clk) begin
        if (!rst_n) begin
            results <= 8'd0;
            dropped <= 8'd0;
        end else begin
            results <= results + {7'd0, handed};
            dropped <= dropped + {7'd0, lost};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            overflow <= 4'd0;
        end else if (rising) begin
            overflow <= lane_overflow;
        end else begin
            overflow <= overflow | lane_overflow;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            last_offset <= 24'd0;
            last_offset_valid <= 1'b0;
            last_marker_time <= 16'd0;
            last_marker_lane <= 2'd0;
            last_marker_stream <= 1'b0;
        end else if (handed) begin
            last_offset <= offset;
            last_offset_valid <= offset_valid;
            last_marker_time <= best_time;
            last_marker_lane <= best_lane;
            last_marker_stream <= best_stream;
        end
    end

    // result packet
    assign packet_valid = result;
    assign packet = {
        timing,
        results, best_time, 5'd0, best_stream, best_lane,
        1'b0, lane_used, channel_valid, offset_valid, offset
    };

    // status snapshot
    // A new snapshot is taken only when the pclk side has acknowledged the last one, so it stays
    // still from the toggle of the request until the copy in pclk is made. A core-domain reset
    // keeps to the handshake, because the pclk side may be copying when it comes. It sets the
    // request to the inverse of the acknowledge, which leaves a pending request standing and
    // gives the request a value at power-up.
    reg [69:0] snapshot;
    reg        request;

    wire copy_pending = request != acknowledge;

    always @(posedge clk) begin
        if (!copy_pending) begin
            snapshot <= {last_marker_stream, last_marker_lane, last_marker_time, last_offset_valid, last_offset, dropped, results, overflow, lane_armed, phase};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            request <= ~acknowledge;
        end else if (!copy_pending) begin
            request <= ~request;
        end
    end

`ifndef SYNTHESIS
    // snapshot still while a copy is pending
    reg [69:0] snapshot_before;
    reg        pending_before;

    always @(posedge clk) begin
        snapshot_before <= snapshot;
        pending_before <= copy_pending;
        if (pending_before) begin
            assert (snapshot === snapshot_before);
        end
    end
`endif

    assign running = enable;
    assign status_snapshot = snapshot;
    assign status_request = request;

endmodule
