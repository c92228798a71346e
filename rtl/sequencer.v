// Sequencer of the core domain: Stopped, Search, Report and Hold-off, the result packet, and the
// configuration and status crossings. The first marker freezes the lanes and, once no earlier
// selection is still in the estimator, sends the select pulse with the estimated start of the
// -Ga128 block. The offset estimator's done then hands the packet to the result stream, or
// counts it as dropped when the stream is still busy, and Hold-off runs before the lanes rearm.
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
    input  [3:0]   lane_restart,
    input  [3:0]   lane_overflow,
    input  [3:0]   lane_armed,
    input  [3:0]   lane_marker,
    input  [3:0]   lane_marker_stream,
    input  [63:0]  lane_marker_time,
    input  [63:0]  lane_timing,
    output         run,
    output         freeze,
    output         select,
    output [15:0]  select_time,
    output         rearm,
    input  [3:0]   lane_used,
    input          offset_done,
    input  [23:0]  offset,
    input          offset_valid,
    input  [1:0]   channel_valid,
    output         packet_valid,
    output [127:0] packet,
    input          result_busy,
    output         running,
    output [50:0]  status_snapshot,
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

    // marker arbitration
    // The lowest lane wins, and its stream_timing has already chosen stream 0 over stream 1.
    reg [1:0] winner;

    always @(*) begin
        if (lane_marker[0]) begin
            winner = 2'd0;
        end else if (lane_marker[1]) begin
            winner = 2'd1;
        end else if (lane_marker[2]) begin
            winner = 2'd2;
        end else begin
            winner = 2'd3;
        end
    end

    wire        winner_stream = lane_marker_stream[winner];
    wire [15:0] winner_time = lane_marker_time[16*winner +: 16];
    wire [6:0]  winner_shift = winner_stream ? shift1_copy : shift0_copy;
    wire [15:0] boundary = winner_time - {7'd0, 2'b10, winner_shift};

    // phases
    reg [1:0]  phase;
    reg        selected;
    reg        pending;
    reg [15:0] hold_count;

    wire restart = |lane_restart;
    wire active = enable && phase != STOPPED && !restart;
    wire marked = active && phase == SEARCH && |lane_marker;
    wire select_next = !pending && (marked || (active && phase == REPORT));
    wire reported = active && phase == REPORT && selected && offset_done;
    wire hold_over = active && phase == HOLDOFF && hold_count <= 16'd1;

    always @(posedge clk) begin
        if (!rst_n || !enable) begin
            phase <= STOPPED;
        end else if (phase == STOPPED || restart) begin
            phase <= SEARCH;
        end else if (marked) begin
            phase <= REPORT;
        end else if (reported) begin
            phase <= HOLDOFF;
        end else if (hold_over) begin
            phase <= SEARCH;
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
        if (!rst_n) begin
            selected <= 1'b0;
        end else if (marked) begin
            selected <= select_next;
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
    reg        select_pulse;
    reg        rearm_pulse;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_pulse <= 1'b0;
            rearm_pulse <= 1'b0;
        end else begin
            select_pulse <= select_next;
            rearm_pulse <= hold_over;
        end
    end

    assign run = phase != STOPPED;
    assign freeze = phase[1];
    assign select = select_pulse;
    assign rearm = rearm_pulse;

    // marker record
    // It follows the winner in every Search cycle, so the marker's own cycle leaves it in place.
    reg [15:0] boundary_time;
    reg [1:0]  marker_lane;
    reg        marker_stream;
    reg [15:0] marker_time;
    reg [63:0] timing;

    always @(posedge clk) begin
        if (phase == SEARCH) begin
            boundary_time <= boundary;
            marker_lane <= winner;
            marker_stream <= winner_stream;
            marker_time <= winner_time;
            timing <= lane_timing;
        end
    end

    assign select_time = boundary_time;

    // counters and flags
    reg [7:0]  results;
    reg [7:0]  dropped;
    reg [3:0]  overflow;
    reg [23:0] last_offset;
    reg        last_offset_valid;

    wire handed = reported && !result_busy;
    wire lost = reported && result_busy;
    wire rising = enable && phase == STOPPED;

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
        end else if (handed) begin
            last_offset <= offset;
            last_offset_valid <= offset_valid;
        end
    end

    // result packet
    assign packet_valid = reported;
    assign packet = {
        timing,
        results, marker_time, 5'd0, marker_stream, marker_lane,
        1'b0, lane_used, channel_valid, offset_valid, offset
    };

    // status snapshot
    // A new snapshot is taken only when the pclk side has acknowledged the last one, so it stays
    // still from the toggle of the request until the copy in pclk is made.
    reg [50:0] snapshot;
    reg        request;

    always @(posedge clk) begin
        if (!rst_n) begin
            snapshot <= 51'd0;
            request <= 1'b0;
        end else if (request == acknowledge) begin
            snapshot <= {last_offset_valid, last_offset, dropped, results, overflow, lane_armed, phase};
            request <= ~request;
        end
    end

    assign running = enable;
    assign status_snapshot = snapshot;
    assign status_request = request;

endmodule
