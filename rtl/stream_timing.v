// Stream timing of one lane: coarse and fine running maxima, arming, end marker and passes.
// Each beat is compared within itself first, then a one-cycle running maximum over
// the segment gives the coarse peak with its raw magnitude, and one over each stream's
// window gives its timing. The coarse marker threshold is multiplied out while the segment
// runs, and a marker test that comes before it is ready waits with its Gb sample. The
// segment test and the window-peak thresholds share a second multiplier, so an arming or
// disarming decision takes effect at the end of the following segment. Long sums are kept
// as chunks or as sum and carry words and added a chunk a cycle, so no carry runs far in a cycle.
module stream_timing #(
    parameter WINDOW = 16
) (
    input         clk,
    input         test_enable,
    input         rst_n,
    input         stop,
    input         in_valid,
    input         in_start,
    input  [5:0]  in_pair,
    input  [31:0] in_sum_even,
    input  [31:0] in_sum_odd,
    input  [15:0] in_gb_even,
    input  [15:0] in_gb_odd,
    input  [15:0] in_mag_even,
    input  [15:0] in_mag_odd,
    input         in_rise,
    input  [1:0]  in_slot,
    input  [15:0] in_time,
    input         history_full,
    input  [3:0]  leak_shift,
    input  [3:0]  arm_segments,
    input  [7:0]  arm_ratio,
    input  [7:0]  marker_own,
    input  [7:0]  marker_coarse,
    input         two_streams,
    input  [6:0]  shift0,
    input  [6:0]  shift1,
    input         freeze,
    input         rearm,
    output        armed,
    output        disarm,
    output [15:0] timing,
    output        marker,
    output        marker_stream,
    output [15:0] marker_time,
    output [1:0]  pass_start,
    output [15:0] pass_tag0,
    output [15:0] pass_tag1,
    output [1:0]  pass_slot0,
    output [1:0]  pass_slot1,
    output [6:0]  window_start0,
    output [6:0]  window_start1,
    output [3:0]  operand_shift
);

    localparam [6:0] QUARTER = WINDOW[8:2];
    localparam [5:0] HALF = WINDOW[6:1];

    // jobs of the shared multiplier
    localparam [1:0] JOB_RATIO = 2'd0;
    localparam [1:0] JOB_OWN0 = 2'd1;
    localparam [1:0] JOB_OWN1 = 2'd2;

    // steps of a shared-multiplier job after its four partial-product steps
    localparam [3:0] STEP_CHUNK_0 = 4'd4;
    localparam [3:0] STEP_CHUNK_1 = 4'd5;
    localparam [3:0] STEP_CHUNK_2 = 4'd6;
    localparam [3:0] STEP_CHUNK_3 = 4'd7;
    localparam [3:0] STEP_COMPARE_0 = 4'd5;
    localparam [3:0] STEP_COMPARE_1 = 4'd6;
    localparam [3:0] STEP_COMPARE_2 = 4'd7;
    localparam [3:0] STEP_COMPARE_3 = 4'd8;
    localparam [3:0] STEP_RESULT = 4'd8;
    localparam [3:0] STEP_DECIDE = 4'd9;

    // A product x is held as floor(x / 256) with a sticky bit of the rest. This gives
    // x / 2^(k + 8) in the same form, so gb * 2^(k + 8) >= x exactly when {gb, 1} exceeds it.
    function [16:0] scaled;
        input [39:0] value;
        input        sticky_in;
        input [3:0]  k;
        begin
            scaled = {value[{2'd0, k} +: 16], sticky_in | (|(value & ~({40{1'b1}} << k)))};
        end
    endfunction

    // 4 * upper >= 3 * lower, as the sign of {upper, 2'b10} + ~(2 * lower) + ~lower. The three
    // words meet in one carry-save step, so only one carry chain is left in the marker test.
    function at_three_quarters;
        input [15:0] upper;
        input [15:0] lower;
        reg   [18:0] first;
        reg   [18:0] second;
        reg   [18:0] third;
        reg   [18:0] majority;
        reg   [18:0] total;
        begin
            first = {1'b0, upper, 2'b10};
            second = ~{2'b0, lower, 1'b0};
            third = ~{3'b0, lower};
            majority = (first & second) | (first & third) | (second & third);
            total = (first ^ second ^ third) + {majority[17:0], 1'b0};
            at_three_quarters = ~total[18];
        end
    endfunction

    wire       lane_clear = stop | (in_valid & in_start);
    wire       clearing = lane_clear | rearm;
    wire       beat_last = in_pair == 6'd63;
    wire       switching = in_valid & beat_last;
    wire [1:0] enabled = {two_streams, 1'b1};

    // The stream distance is a local copy, because the registers sit at the centre.
    reg [6:0] distance;

    always @(posedge clk) begin
        distance <= shift1 - shift0;
    end

    reg        armed_state;
    reg        armed_next;
    reg        marked;
    reg [6:0]  window_first [0:1];
    reg [6:0]  timing_lag [0:1];
    reg [1:0]  timing_valid;
    reg [1:0]  window_open;
    reg [16:0] own_threshold [0:1];
    reg [16:0] coarse_threshold;
    reg        coarse_ready;
    reg        faded;
    reg [31:0] highest;
    reg [15:0] peak_magnitude;
    reg        level_blocked;
    wire       level_stop;

    wire leaving = switching & armed_state & ~armed_next;

    // beat compare, ties to the even lag
    wire        odd_larger = in_sum_odd > in_sum_even;
    wire [31:0] beat_larger = odd_larger ? in_sum_odd : in_sum_even;
    wire [31:0] beat_smaller = odd_larger ? in_sum_even : in_sum_odd;
    wire [15:0] beat_magnitude = odd_larger ? in_mag_odd : in_mag_even;

    // magnitudes scaled as settled sums, for the fade test
    reg  [4:0]  fade_shift;
    wire [32:0] scaled_even = {17'd0, in_mag_even} << fade_shift;
    wire [32:0] scaled_odd = {17'd0, in_mag_odd} << fade_shift;
    wire [32:0] beat_scaled = odd_larger ? scaled_odd : scaled_even;

    always @(posedge clk) begin
        fade_shift <= {1'b0, leak_shift} + 5'd2;
    end

    // window position of the beat, per stream
    reg [1:0] span;
    reg [1:0] span_first;
    reg [1:0] span_last;
    reg [1:0] even_inside;
    reg [1:0] odd_inside;
    reg [1:0] searched;
    reg [1:0] opening;
    reg [5:0] offset;
    integer   s;

    always @(*) begin
        for (s = 0; s < 2; s = s + 1) begin
            offset = in_pair - window_first[s][6:1];
            span_first[s] = offset == 6'd0;
            span_last[s] = offset == HALF - {5'd0, ~window_first[s][0]};
            span[s] = (offset < HALF) | span_last[s];
            even_inside[s] = span[s] & ~(span_first[s] & window_first[s][0]);
            odd_inside[s] = span[s] & ~(span_last[s] & window_first[s][0]);
            opening[s] = span_first[s] & armed_state & enabled[s] & ~in_start;
            searched[s] = span_first[s] ? opening[s] : span[s] & window_open[s];
        end
    end

    // A rise of the input level, or a Ga magnitude outside both windows above twice the highest
    // peak, holds the marker tests of an armed lane to the raised level, because its thresholds
    // come from a weaker signal. A held test also needs a Gb magnitude of 5/4 of the old magnitude
    // and at least every Ga magnitude outside the windows since the hold began, which an end
    // response of a stream whose gain rose has and the Gb response of a new preamble at the old
    // lag has not. The first held beat makes no test, so that its limit can be a register. The
    // first sample at P after that tells a gain step, whose magnitude there holds,
    // from a new preamble, whose does not. After a gain step the lane takes its usual tests again
    // at the end of that segment, or of the next one when P lies in the last three lag pairs, so
    // that the decision is made before it is needed however the beats arrive. Otherwise the tests
    // stay held until the lane disarms. After a gain step the lane ignores the level until it
    // disarms, since the flag can rise again while the means settle.
    reg  [16:0] level_limit;
    reg         level_used;
    reg         level_decided;
    reg         level_kept;
    reg         level_parity;
    reg         level_late;
    wire [32:0] highest_twice = {highest, 1'b0} >> leak_shift;
    wire        even_outside = ~(even_inside[0] | (two_streams & even_inside[1]));
    wire        odd_outside = ~(odd_inside[0] | (two_streams & odd_inside[1]));
    wire        level_large = (even_outside & ({1'b0, in_mag_even} > level_limit))
                              | (odd_outside & ({1'b0, in_mag_odd} > level_limit));
    wire        level_due = level_decided & (~level_late | (level_parity != in_time[7]));
    wire        level_release = switching & level_due & level_kept;

    assign level_stop = in_valid & armed_state & ((in_rise & ~level_used) | level_large);

    always @(posedge clk) begin
        if (switching) begin
            level_limit <= (highest_twice[32:17] != 16'd0) ? 17'h1ffff : highest_twice[16:0];
        end
    end

    // limit of the held tests: 5/8 of the level limit, rounded up, then the largest Ga magnitude
    // outside the windows since the hold began
    reg  [16:0] held_limit;
    wire        hold_begins = level_stop & ~level_blocked;
    wire [19:0] five_eighths = {1'b0, level_limit, 2'b00} + {3'b000, level_limit} + 20'd7;
    wire [16:0] held_start = hold_begins ? five_eighths[19:3] : held_limit;
    wire [15:0] outside_even = even_outside ? in_mag_even : 16'd0;
    wire [15:0] outside_odd = odd_outside ? in_mag_odd : 16'd0;
    wire [15:0] outside_beat = (outside_odd > outside_even) ? outside_odd : outside_even;

    always @(posedge clk) begin
        if (level_stop || (in_valid && level_blocked)) begin
            held_limit <= ({1'b0, outside_beat} > held_start) ? {1'b0, outside_beat} : held_start;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clearing || leaving) begin
            level_blocked <= 1'b0;
        end else if (level_release) begin
            level_blocked <= 1'b0;
        end else if (level_stop) begin
            level_blocked <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clearing || leaving) begin
            level_used <= 1'b0;
        end else if (level_release) begin
            level_used <= 1'b1;
        end
    end

    // marker test at each stream's timing lag
    // The lag pairs of a running lane follow each other, so the match with the next beat's pair is
    // found a beat ahead. A new timing lag lies in the window just closed, never in the next few
    // pairs, so the match is cleared when it is taken and found again from the following beat.
    reg [1:0]  pair_match;
    reg [1:0]  tested;
    reg [1:0]  own_passed;
    reg [1:0]  coarse_passed;
    reg [15:0] tested_gb [0:1];
    reg [16:0] floor_threshold;
    wire [5:0] next_pair = in_pair + 6'd1;
    wire       coarse_even = ({in_gb_even, 1'b1} > coarse_threshold) & ({in_gb_even, 1'b1} > floor_threshold);
    wire       coarse_odd = ({in_gb_odd, 1'b1} > coarse_threshold) & ({in_gb_odd, 1'b1} > floor_threshold);

    // An end response has 4 gb >= 3 mag at its sample, while the STF has its full Ga peak there.
    wire       shape_even = at_three_quarters(in_gb_even, in_mag_even);
    wire       shape_odd = at_three_quarters(in_gb_odd, in_mag_odd);

    // held tests after a rise of the level
    wire       held_even = {1'b0, in_gb_even} >= held_limit;
    wire       held_odd = {1'b0, in_gb_odd} >= held_limit;

    always @(*) begin
        for (s = 0; s < 2; s = s + 1) begin
            tested[s] = in_valid & ~lane_clear & armed_state & timing_valid[s] & enabled[s]
                        & pair_match[s] & ~freeze & ~marked & ~faded & ~hold_begins;
            tested_gb[s] = timing_lag[s][0] ? in_gb_odd : in_gb_even;
            if (timing_lag[s][0]) begin
                own_passed[s] = ({in_gb_odd, 1'b1} > own_threshold[s]) & shape_odd & (~level_blocked | held_odd);
                coarse_passed[s] = coarse_odd;
            end else begin
                own_passed[s] = ({in_gb_even, 1'b1} > own_threshold[s]) & shape_even & (~level_blocked | held_even);
                coarse_passed[s] = coarse_even;
            end
        end
    end

    // A test that comes before the coarse threshold of the last segment is ready waits here.
    reg [1:0]  waiting;
    reg [15:0] waiting_gb [0:1];
    reg [6:0]  waiting_lag [0:1];
    reg [8:0]  waiting_segment;
    reg [1:0]  waiting_passed;
    reg [1:0]  passed;
    reg [6:0]  passed_lag [0:1];
    reg [8:0]  passed_segment;

    always @(*) begin
        for (s = 0; s < 2; s = s + 1) begin
            waiting_passed[s] = waiting[s] & coarse_ready & ~faded & ({waiting_gb[s], 1'b1} > coarse_threshold)
                                & ({waiting_gb[s], 1'b1} > floor_threshold);
        end
        if (|waiting_passed) begin
            passed = waiting_passed;
            passed_lag[0] = waiting_lag[0];
            passed_lag[1] = waiting_lag[1];
            passed_segment = waiting_segment;
        end else begin
            passed = tested & own_passed & coarse_passed & {2{coarse_ready}};
            passed_lag[0] = timing_lag[0];
            passed_lag[1] = timing_lag[1];
            passed_segment = in_time[15:7];
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            if (!rst_n || clearing || coarse_ready) begin
                waiting[s] <= 1'b0;
            end else if (tested[s] && own_passed[s]) begin
                waiting[s] <= 1'b1;
            end
        end
    end

    // Waiting tests of the two streams can come from different beats, so their order is kept.
    wire [6:0] stored_lag_0 = tested[0] ? timing_lag[0] : waiting_lag[0];
    wire [6:0] stored_lag_1 = tested[1] ? timing_lag[1] : waiting_lag[1];
    reg        waiting_one_first;

    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            if (tested[s] && !coarse_ready) begin
                waiting_gb[s] <= tested_gb[s];
                waiting_lag[s] <= timing_lag[s];
            end
        end
        if (|tested && !coarse_ready) begin
            waiting_segment <= in_time[15:7];
            waiting_one_first <= stored_lag_1 < stored_lag_0;
        end
    end

    // earlier sample first, then stream 0
    // Tests passed in one beat share the lag pair, so only the parity orders them.
    wire one_first = (|waiting_passed) ? waiting_one_first : ~timing_lag[1][0] & timing_lag[0][0];
    wire one_wins = passed[1] & (~passed[0] | one_first);

    reg        marker_pulse;
    reg        marker_from_one;
    reg [15:0] marker_sample;

    always @(posedge clk) begin
        if (!rst_n) begin
            marker_pulse <= 1'b0;
        end else begin
            marker_pulse <= |passed;
        end
    end

    always @(posedge clk) begin
        if (|passed) begin
            marker_from_one <= one_wins;
            marker_sample <= {passed_segment, one_wins ? passed_lag[1] : passed_lag[0]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clearing) begin
            marked <= 1'b0;
        end else if (|passed) begin
            marked <= 1'b1;
        end
    end

    // pass starts
    // No pass starts on the beat at which the lane disarms, since its passes are cleared then.
    reg [1:0]  pass_pulse;
    reg [15:0] tag [0:1];
    reg [1:0]  tag_slot [0:1];
    wire [1:0] pass_now = {2{in_valid & ~freeze & ~marked & ~clearing & ~leaving}} & span_last & window_open;

    // The search ends at the marker sample, so no pass starts on the marker beat, and a
    // pass that ends while a marker test waits starts only if that test fails.
    wire       test_waiting = |waiting;
    wire       released = test_waiting & coarse_ready & ~(|waiting_passed);
    wire       holding_back = test_waiting & ~released;
    wire       pass_wait = holding_back | (|(tested & own_passed & {2{~coarse_ready}}));
    reg  [1:0] pass_held;

    always @(posedge clk) begin
        if (!rst_n || clearing || coarse_ready) begin
            pass_held <= 2'd0;
        end else begin
            pass_held <= pass_held | (pass_now & {2{pass_wait}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_pulse <= 2'd0;
        end else begin
            pass_pulse <= (pass_now & {2{~pass_wait & ~(|passed)}}) | (pass_held & {2{released}});
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            if (pass_now[s]) begin
                tag[s] <= in_time | {15'd0, ~window_first[s][0]};
                tag_slot[s] <= in_slot;
            end
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            if (!rst_n || clearing || leaving) begin
                window_open[s] <= 1'b0;
            end else if (in_valid && span_first[s]) begin
                window_open[s] <= opening[s];
            end else if (in_valid && span_last[s]) begin
                window_open[s] <= 1'b0;
            end
        end
    end

    // Arming and disarming take effect at the end of the segment after the decision.
    wire       test_passed;
    wire       test_failed;
    wire       falling;
    wire       fading;
    reg [3:0]  failures;
    wire [3:0] failures_next = failures + {3'd0, failures != 4'd15};

    always @(posedge clk) begin
        if (!rst_n || clearing) begin
            armed_state <= 1'b0;
            armed_next <= 1'b0;
        end else begin
            if (switching) begin
                armed_state <= armed_next;
            end
            if (test_passed && !armed_state) begin
                armed_next <= 1'b1;
            end else if (falling || fading || (test_failed && armed_state && failures_next >= arm_segments)) begin
                armed_next <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clearing || test_passed) begin
            failures <= 4'd0;
        end else if (test_failed && armed_state) begin
            failures <= failures_next;
        end
    end

    // The estimator clears its kept passes on this pulse. A rearm or a stop reaches it directly.
    reg disarm_pulse;

    always @(posedge clk) begin
        if (!rst_n) begin
            disarm_pulse <= 1'b0;
        end else begin
            disarm_pulse <= armed_state & ~stop & ~rearm & (leaving | (in_valid & in_start));
        end
    end

    // After the disarm rule the lost preamble's sums decay, so the lane rearms only on a growing peak.
    reg lost;

    always @(posedge clk) begin
        if (!rst_n || clearing) begin
            lost <= 1'b0;
        end else if (leaving) begin
            lost <= 1'b1;
        end else if (test_passed && !armed_state) begin
            lost <= 1'b0;
        end
    end

    // stage 1 maxima and captures
    reg        valid_1;
    reg        full_1;
    reg        segment_begin;
    reg [5:0]  pair_1;
    reg        odd_larger_1;
    reg [31:0] larger_1;
    reg [31:0] smaller_1;
    reg [15:0] magnitude_1;
    reg [32:0] scaled_1;
    reg [15:0] magnitude_even_1;
    reg [15:0] magnitude_odd_1;
    reg [1:0]  even_inside_1;
    reg [1:0]  odd_inside_1;
    reg [1:0]  first_1;
    reg [1:0]  last_1;
    reg [1:0]  searched_1;
    reg        leaving_1;

    always @(posedge clk) begin
        if (!rst_n || stop) begin
            valid_1 <= 1'b0;
            searched_1 <= 2'd0;
            leaving_1 <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            searched_1 <= {2{in_valid & ~clearing}} & searched;
            leaving_1 <= leaving;
        end
    end

    always @(posedge clk) begin
        full_1 <= history_full;
        segment_begin <= in_pair == 6'd0;
        pair_1 <= in_pair;
        odd_larger_1 <= odd_larger;
        larger_1 <= beat_larger;
        smaller_1 <= beat_smaller;
        magnitude_1 <= beat_magnitude;
        scaled_1 <= beat_scaled;
        magnitude_even_1 <= in_mag_even;
        magnitude_odd_1 <= in_mag_odd;
        even_inside_1 <= even_inside;
        odd_inside_1 <= odd_inside;
        first_1 <= span_first;
        last_1 <= span_last;
    end

    wire [6:0]  beat_lag = {pair_1, odd_larger_1};
    wire [31:0] sum_even_1 = odd_larger_1 ? smaller_1 : larger_1;
    wire [31:0] sum_odd_1 = odd_larger_1 ? larger_1 : smaller_1;

    // coarse maximum with the raw magnitude at its lag
    reg [31:0] coarse_run;
    reg [6:0]  coarse_run_lag;
    reg [15:0] coarse_run_magnitude;
    reg        coarse_run_fading;
    reg [31:0] coarse_peak;
    reg [6:0]  coarse_lag;
    reg [6:0]  earlier_lag;

    wire coarse_take = valid_1 & (segment_begin | (larger_1 > coarse_run));

    always @(posedge clk) begin
        if (coarse_take) begin
            coarse_run <= larger_1;
            coarse_run_lag <= beat_lag;
            coarse_run_magnitude <= magnitude_1;
            coarse_run_fading <= scaled_1 < {1'b0, larger_1};
        end
    end

    // segment total in five chunks of eight bits
    // Each chunk keeps the carry it owes the next one, so no carry runs further than a chunk in
    // a beat. The chunks and their carries are copied at the segment end and settle four cycles later.
    reg [7:0] total_0;
    reg [7:0] total_1;
    reg [7:0] total_2;
    reg [7:0] total_3;
    reg [6:0] total_4;
    reg [1:0] owed_0;
    reg [1:0] owed_1;
    reg [1:0] owed_2;
    reg [1:0] owed_3;

    wire [9:0] kept = {10{~segment_begin}};
    wire [9:0] added_0 = {2'd0, larger_1[7:0]} + {2'd0, smaller_1[7:0]} + ({2'd0, total_0} & kept);
    wire [9:0] added_1 = {2'd0, larger_1[15:8]} + {2'd0, smaller_1[15:8]} + (({2'd0, total_1} + {8'd0, owed_0}) & kept);
    wire [9:0] added_2 = {2'd0, larger_1[23:16]} + {2'd0, smaller_1[23:16]} + (({2'd0, total_2} + {8'd0, owed_1}) & kept);
    wire [9:0] added_3 = {2'd0, larger_1[31:24]} + {2'd0, smaller_1[31:24]} + (({2'd0, total_3} + {8'd0, owed_2}) & kept);
    wire [6:0] added_4 = (total_4 + {5'd0, owed_3}) & kept[6:0];

    always @(posedge clk) begin
        if (valid_1) begin
            total_0 <= added_0[7:0];
            total_1 <= added_1[7:0];
            total_2 <= added_2[7:0];
            total_3 <= added_3[7:0];
            total_4 <= added_4;
            owed_0 <= added_0[9:8];
            owed_1 <= added_1[9:8];
            owed_2 <= added_2[9:8];
            owed_3 <= added_3[9:8];
        end
    end

    // Stream positions are chosen from the highest sum in the window that stream 1 would search with
    // stream 0 at P, against the highest in the one that stream 0 would search with stream 1 at P,
    // where P is the previous segment's coarse lag. Window membership is found here and the running
    // maxima follow a stage later, so each keeps one compare and select a cycle.
    reg [6:0] plus_back;
    reg [6:0] minus_back;

    always @(posedge clk) begin
        plus_back <= QUARTER - distance;
        minus_back <= QUARTER + distance;
    end

    wire [6:0] previous_lag = segment_begin ? coarse_run_lag : coarse_lag;

    // raw magnitude at P for the segment test
    wire       same_hit = valid_1 & (previous_lag[6:1] == pair_1);
    reg [15:0] same_magnitude;

    always @(posedge clk) begin
        if (same_hit) begin
            same_magnitude <= previous_lag[0] ? magnitude_odd_1 : magnitude_even_1;
        end
    end

    // magnitude at P after a level rise, against that of the segment before
    reg level_blocked_1;
    reg level_armed_1;
    reg level_parity_1;
    reg level_checking;
    reg level_check_parity;
    reg level_check_late;

    // A restart or disarm beat can carry the flag while the lane is still armed. The copies here
    // take the clear as the registers do, or a check would start for a lane that is no longer armed.
    always @(posedge clk) begin
        level_blocked_1 <= (level_blocked | level_stop) & ~level_release & ~clearing & ~leaving;
        level_armed_1 <= armed_state & ~clearing & ~leaving;
        level_parity_1 <= in_time[7];
    end

    always @(posedge clk) begin
        if (!rst_n || clearing || leaving) begin
            level_checking <= 1'b0;
        end else begin
            level_checking <= same_hit & level_blocked_1 & level_armed_1 & ~level_decided & ~level_checking;
        end
        level_check_parity <= level_parity_1;
        level_check_late <= pair_1 > 6'd60;
    end

    always @(posedge clk) begin
        if (!rst_n || clearing || leaving || level_release) begin
            level_decided <= 1'b0;
        end else if (level_checking) begin
            level_decided <= 1'b1;
            level_kept <= at_three_quarters(same_magnitude, peak_magnitude);
            level_parity <= level_check_parity;
            level_late <= level_check_late;
        end
    end
    wire [6:0] even_lag = {pair_1, 1'b0};
    wire [6:0] plus_offset = even_lag - previous_lag + plus_back;
    wire [6:0] minus_offset = even_lag - previous_lag + minus_back;
    wire [6:0] last_offset = WINDOW[6:0] - 7'd1;

    // A lag counts for the window around P + d only on the same side of P + 64 as P + d, and for
    // the one around P - d only on the other side, so the two share no lag when d lies near 64.
    wire [6:0] even_step = even_lag - previous_lag;
    wire [6:0] odd_step = even_step + 7'd1;
    wire       even_plus_side = (even_step[6] == distance[6]) & (even_step != 7'd64);
    wire       even_minus_side = (even_step[6] != distance[6]) & (even_step != 7'd64);
    wire       odd_plus_side = (odd_step[6] == distance[6]) & (odd_step != 7'd64);
    wire       odd_minus_side = (odd_step[6] != distance[6]) & (odd_step != 7'd64);

    reg        valid_2;
    reg        begin_2;
    reg        odd_larger_2;
    reg [31:0] larger_2;
    reg [31:0] smaller_2;
    reg [1:0]  label_even_2;
    reg [1:0]  label_odd_2;

    always @(posedge clk) begin
        if (!rst_n || stop) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    // bit 0 the window around P + d, bit 1 the one around P - d
    always @(posedge clk) begin
        begin_2 <= segment_begin;
        odd_larger_2 <= odd_larger_1;
        larger_2 <= larger_1;
        smaller_2 <= smaller_1;
        label_even_2 <= {(minus_offset < WINDOW[6:0]) & even_minus_side,
                         (plus_offset < WINDOW[6:0]) & even_plus_side};
        label_odd_2 <= {((minus_offset < last_offset) | (minus_offset == 7'd127)) & odd_minus_side,
                        ((plus_offset < last_offset) | (plus_offset == 7'd127)) & odd_plus_side};
    end

    reg [31:0] label_peak [0:1];
    reg [31:0] label_candidate [0:1];
    reg [1:0]  label_inside;

    always @(*) begin
        for (s = 0; s < 2; s = s + 1) begin
            label_inside[s] = label_even_2[s] | label_odd_2[s];
            if (label_even_2[s] && label_odd_2[s]) begin
                label_candidate[s] = larger_2;
            end else if (label_even_2[s]) begin
                label_candidate[s] = odd_larger_2 ? smaller_2 : larger_2;
            end else begin
                label_candidate[s] = odd_larger_2 ? larger_2 : smaller_2;
            end
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            if (valid_2 && begin_2) begin
                label_peak[s] <= label_inside[s] ? label_candidate[s] : 32'd0;
            end else if (valid_2 && label_inside[s] && label_candidate[s] > label_peak[s]) begin
                label_peak[s] <= label_candidate[s];
            end
        end
    end

    // fine maximum per window
    reg [31:0] fine_peak [0:1];
    reg [31:0] fine_peak_next [0:1];
    reg [6:0]  fine_lag [0:1];
    reg [31:0] candidate;
    reg [6:0]  candidate_lag;
    reg [1:0]  fine_take;
    reg [6:0]  closing_lag [0:1];

    always @(*) begin
        for (s = 0; s < 2; s = s + 1) begin
            if (even_inside_1[s] && odd_inside_1[s]) begin
                candidate = larger_1;
                candidate_lag = beat_lag;
            end else if (even_inside_1[s]) begin
                candidate = sum_even_1;
                candidate_lag = {pair_1, 1'b0};
            end else begin
                candidate = sum_odd_1;
                candidate_lag = {pair_1, 1'b1};
            end
            fine_take[s] = valid_1 & searched_1[s] & (first_1[s] | (candidate > fine_peak[s]));
            closing_lag[s] = fine_take[s] ? candidate_lag : fine_lag[s];
            if (fine_take[s]) begin
                fine_peak_next[s] = candidate;
            end else begin
                fine_peak_next[s] = fine_peak[s];
            end
        end
    end

    // A window that ends while a marker test waits commits only if that test fails,
    // because the search ends at the marker sample.
    wire [1:0] window_done = {2{valid_1 & ~freeze & ~marked & ~clearing}} & searched_1 & last_1;
    wire [1:0] commit_now = window_done & {2{~holding_back}};
    reg  [1:0] commit_held;
    wire [1:0] commit = commit_now | (commit_held & {2{released}});

    always @(posedge clk) begin
        if (!rst_n || clearing || coarse_ready) begin
            commit_held <= 2'd0;
        end else begin
            commit_held <= commit_held | (window_done & {2{test_waiting}});
        end
    end

    // match of the next beat with each timing lag, cleared when a window commits
    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            if (!rst_n || commit[s]) begin
                pair_match[s] <= 1'b0;
            end else if (in_valid) begin
                pair_match[s] <= next_pair == timing_lag[s][6:1];
            end
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            fine_peak[s] <= fine_peak_next[s];
            fine_lag[s] <= closing_lag[s];
        end
    end

    // Reported lags are reset, because they reach the result packet.
    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            if (!rst_n) begin
                timing_lag[s] <= 7'd0;
            end else if (commit_now[s]) begin
                timing_lag[s] <= closing_lag[s];
            end else if (commit[s]) begin
                timing_lag[s] <= fine_lag[s];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clearing || leaving_1) begin
            timing_valid <= 2'd0;
        end else begin
            timing_valid <= timing_valid | commit;
        end
    end

    // stage 2 segment end
    reg        segment_end;
    reg        segment_full;
    reg        first_segment;
    reg [3:0]  settling;

    always @(posedge clk) begin
        if (!rst_n || lane_clear) begin
            segment_end <= 1'b0;
        end else begin
            segment_end <= valid_1 & (pair_1 == 6'd63);
        end
    end

    // The registers that take the segment end's values run on a clock of their own, which
    // saves an enable multiplexer on each of their 100 bits.
    wire segment_clk;

    clock_gate_scan u_segment_gate (
        .clk         (clk),
        .enable      (segment_end),
        .test_enable (test_enable),
        .gated_clk   (segment_clk)
    );

    always @(posedge clk) begin
        segment_full <= full_1;
    end

    always @(posedge clk) begin
        if (!rst_n || lane_clear) begin
            first_segment <= 1'b1;
        end else if (segment_end) begin
            first_segment <= 1'b0;
        end
    end

    // stability, either stream's main path anywhere in the two label windows
    wire [6:0] lag_step = coarse_run_lag - coarse_lag;
    wire [6:0] lag_step_plus = lag_step + plus_back;
    wire [6:0] lag_step_minus = lag_step + minus_back;
    wire       steady = (lag_step == 7'd0) | (lag_step == 7'd1) | (lag_step == 7'd127)
                        | (two_streams & ((lag_step_plus < WINDOW[6:0]) | (lag_step_minus < WINDOW[6:0])));

    // Raw magnitude at P against that of the previous segment's peak, which the first segment fails.
    // Inside a CEF every lag changes between Ga128 and Gb128 blocks, and the test must see that at P.
    wire        magnitude_met = ~first_segment & at_three_quarters(same_magnitude, peak_magnitude);

    // The rest of the segment test waits for the ratio product of the shared multiplier.
    reg        held_first;
    reg        held_steady;
    reg        held_magnitude;
    reg        held_base;

    always @(posedge segment_clk) begin
        held_first <= first_segment;
        held_steady <= steady;
        held_magnitude <= magnitude_met;
        held_base <= segment_full & ~freeze & (coarse_run != 32'd0);
    end

    // The peak comparisons of the segment end are made in halves and finished in the next cycle.
    // An armed lane also disarms when its peak falls below half the highest since arming.
    reg [2:0]  growing_parts;
    reg [2:0]  falling_parts;
    reg [2:0]  higher_parts;
    reg        held_growing;

    wire [32:0] doubled_peak = {coarse_run, 1'b0};
    wire [32:0] widened_highest = {1'b0, highest};

    always @(posedge segment_clk) begin
        growing_parts <= {coarse_run[31:16] > coarse_peak[31:16], coarse_run[31:16] == coarse_peak[31:16],
                          coarse_run[15:0] >= coarse_peak[15:0]};
        falling_parts <= {widened_highest[32:16] > doubled_peak[32:16],
                          widened_highest[32:16] == doubled_peak[32:16],
                          widened_highest[15:0] > doubled_peak[15:0]};
        higher_parts <= {coarse_run[31:16] > highest[31:16], coarse_run[31:16] == highest[31:16],
                         coarse_run[15:0] > highest[15:0]};
    end

    wire growing = growing_parts[2] | (growing_parts[1] & growing_parts[0]);
    wire higher = higher_parts[2] | (higher_parts[1] & higher_parts[0]);
    assign falling = settling[0] & armed_state & (falling_parts[2] | (falling_parts[1] & falling_parts[0]));

    always @(posedge clk) begin
        if (settling[0]) begin
            held_growing <= growing;
        end
    end

    // An armed lane whose magnitude at the coarse lag or at P falls below a quarter of what the highest
    // peak gives, or whose coarse lag leaves both windows, has lost its STF. Its marker tests stop at once,
    // because the leaky sums keep its thresholds low for several segments, and it disarms at the end
    // of the next segment as usual.
    reg  [16:0] fade_limit;
    wire [31:0] highest_shifted = highest >> fade_shift;

    always @(posedge clk) begin
        fade_limit <= (highest_shifted[31:16] != 16'd0) ? 17'h10000 : {1'b0, highest_shifted[15:0]};
    end

    wire [6:0]  from_window_0 = coarse_run_lag - window_first[0];
    wire [6:0]  from_window_1 = coarse_run_lag - window_first[1];
    wire        in_windows = (from_window_0 < WINDOW[6:0]) | (two_streams & (from_window_1 < WINDOW[6:0]));

    assign fading = segment_end & armed_state & (coarse_run_fading | ({1'b0, coarse_run_magnitude} < fade_limit)
                                                 | ({1'b0, same_magnitude} < fade_limit) | ~in_windows);

    always @(posedge clk) begin
        if (!rst_n || clearing || leaving) begin
            faded <= 1'b0;
        end else if (fading) begin
            faded <= 1'b1;
        end
    end

    // The floor of the coarse test is three eighths of the highest peak, taken before the segment
    // just ended can raise it, so it is ready with the coarse threshold. Half would stop a lone
    // stream near shift 96, whose end responses stand at half of its peak.
    wire [33:0] highest_three = {1'b0, highest, 1'b0} + {2'b0, highest};

    always @(posedge segment_clk) begin
        floor_threshold <= scaled({9'd0, highest_three[33:3]}, |highest_three[2:0], leak_shift);
    end

    // The peak of the segment just ended is in coarse_peak by now.
    always @(posedge clk) begin
        if (test_passed && !armed_state) begin
            highest <= coarse_peak;
        end else if (settling[0] && armed_state && higher) begin
            highest <= coarse_peak;
        end
    end

    always @(posedge segment_clk) begin
        coarse_peak <= coarse_run;
        coarse_lag <= coarse_run_lag;
        earlier_lag <= coarse_lag;
        peak_magnitude <= coarse_run_magnitude;
    end

    // settling of the held total
    reg [7:0] held_total_0;
    reg [7:0] held_total_1;
    reg [7:0] held_total_2;
    reg [7:0] held_total_3;
    reg [6:0] held_total_4;
    reg [1:0] held_owed_0;
    reg [1:0] held_owed_1;
    reg [1:0] held_owed_2;
    reg [1:0] held_owed_3;

    wire [8:0] settled_1 = {1'b0, held_total_1} + {7'd0, held_owed_0};
    wire [8:0] settled_2 = {1'b0, held_total_2} + {7'd0, held_owed_1};
    wire [8:0] settled_3 = {1'b0, held_total_3} + {7'd0, held_owed_2};

    always @(posedge segment_clk) begin
        held_total_0 <= total_0;
    end

    always @(posedge clk) begin
        if (segment_end) begin
            held_total_1 <= total_1;
            held_total_2 <= total_2;
            held_total_3 <= total_3;
            held_total_4 <= total_4;
            held_owed_0 <= owed_0;
            held_owed_1 <= owed_1;
            held_owed_2 <= owed_2;
            held_owed_3 <= owed_3;
        end else begin
            held_total_1 <= settled_1[7:0];
            held_total_2 <= settled_2[7:0];
            held_total_3 <= settled_3[7:0];
            held_total_4 <= held_total_4 + {5'd0, held_owed_3};
            held_owed_0 <= 2'd0;
            held_owed_1 <= {1'b0, settled_1[8]};
            held_owed_2 <= {1'b0, settled_2[8]};
            held_owed_3 <= {1'b0, settled_3[8]};
        end
    end

    // The ratio job is asked for once the total has settled. A disarm drops the test under way.
    always @(posedge clk) begin
        if (!rst_n || clearing) begin
            settling <= 4'd0;
        end else begin
            settling <= {settling[2:0], segment_end};
        end
    end

    // The coarse-threshold multiply restarts whenever the running maximum changes, so it is
    // normally done when the segment ends. Otherwise it finishes on the held peak. Both
    // multipliers take two multiplier bits a step into a sum and a carry word. Of the two bits
    // that leave a step, the carry between them goes into the next step, and the words are
    // then added in chunks of at most eleven bits, one chunk a cycle.
    reg        tracking_restart;
    reg        tracking_busy;
    reg        tracking_ready;
    reg        closing;
    reg [2:0]  tracking_step;
    reg [7:0]  tracking_factor;
    reg [31:0] tracking_sum;
    reg [31:0] tracking_carry;
    reg        tracking_carry_in;
    reg        tracking_sticky;

    wire        tracking_multiplying = tracking_busy & ~tracking_step[2];
    wire        tracking_done = tracking_busy & (tracking_step == 3'd6);
    wire [31:0] tracked = closing ? coarse_peak : coarse_run;
    wire [33:0] tracked_once = tracking_factor[0] ? {2'd0, tracked} : 34'd0;
    wire [33:0] tracked_twice = tracking_factor[1] ? {1'b0, tracked, 1'b0} : 34'd0;

    wire [33:0] tracking_first_sum = {2'd0, tracking_sum} ^ {2'd0, tracking_carry} ^ tracked_once;
    wire [31:0] tracking_first_majority = (tracking_sum & tracking_carry) | (tracking_sum & tracked_once[31:0])
                                          | (tracking_carry & tracked_once[31:0]);
    wire [33:0] tracking_first_carry = {1'b0, tracking_first_majority, tracking_carry_in};
    wire [33:0] tracking_second_sum = tracking_first_sum ^ tracking_first_carry ^ tracked_twice;
    wire [32:0] tracking_second_majority = (tracking_first_sum[32:0] & tracking_first_carry[32:0])
                                           | (tracking_first_sum[32:0] & tracked_twice[32:0])
                                           | (tracking_first_carry[32:0] & tracked_twice[32:0]);
    wire [11:0] tracking_chunk_0 = {1'b0, tracking_sum[10:0]} + {1'b0, tracking_carry[10:0]} + {11'd0, tracking_carry_in};
    wire [11:0] tracking_chunk_1 = {1'b0, tracking_sum[21:11]} + {1'b0, tracking_carry[21:11]} + {11'd0, tracking_carry_in};
    wire [9:0]  tracking_chunk_2 = tracking_sum[31:22] + tracking_carry[31:22] + {9'd0, tracking_carry_in};

    // A restart in the last step of a multiply drops its result, so that step is not ready.
    wire close_now = segment_end & ~tracking_restart & ~tracking_busy;
    wire close_later = closing & tracking_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            tracking_restart <= 1'b0;
        end else begin
            tracking_restart <= (coarse_take & ~closing) | close_later;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tracking_busy <= 1'b0;
            tracking_ready <= 1'b0;
        end else begin
            tracking_ready <= tracking_done & ~(tracking_restart & ~closing);
            if (tracking_restart && !closing) begin
                tracking_busy <= 1'b1;
            end else if (tracking_done) begin
                tracking_busy <= 1'b0;
            end
        end
    end

    // The carry-in register holds the step carry, then the carry between chunks.
    always @(posedge clk) begin
        if (tracking_restart && !closing) begin
            tracking_step <= 3'd0;
            tracking_factor <= marker_coarse;
            tracking_sum <= 32'd0;
            tracking_carry <= 32'd0;
            tracking_carry_in <= 1'b0;
            tracking_sticky <= 1'b0;
        end else if (tracking_busy) begin
            tracking_step <= tracking_step + 3'd1;
            if (tracking_multiplying) begin
                tracking_factor <= {2'd0, tracking_factor[7:2]};
                tracking_sum <= tracking_second_sum[33:2];
                tracking_carry <= tracking_second_majority[32:1];
                tracking_carry_in <= tracking_second_sum[1] & tracking_second_majority[0];
                tracking_sticky <= tracking_sticky | tracking_second_sum[0] | (tracking_second_sum[1] ^ tracking_second_majority[0]);
            end
            if (tracking_step == 3'd4) begin
                tracking_sum[10:0] <= tracking_chunk_0[10:0];
                tracking_carry_in <= tracking_chunk_0[11];
            end
            if (tracking_step == 3'd5) begin
                tracking_sum[21:11] <= tracking_chunk_1[10:0];
                tracking_carry_in <= tracking_chunk_1[11];
            end
            if (tracking_step == 3'd6) begin
                tracking_sum[31:22] <= tracking_chunk_2;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || stop) begin
            closing <= 1'b0;
        end else if (segment_end && !close_now) begin
            closing <= 1'b1;
        end else if (tracking_ready) begin
            closing <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (close_now || close_later) begin
            coarse_threshold <= scaled({8'd0, tracking_sum}, tracking_sticky, leak_shift);
        end
    end

    always @(posedge clk) begin
        if (!rst_n || lane_clear) begin
            coarse_ready <= 1'b0;
        end else if (switching) begin
            coarse_ready <= 1'b0;
        end else if (close_now || close_later) begin
            coarse_ready <= 1'b1;
        end
    end

    // shared multiplier for the ratio and the window-peak thresholds
    reg [2:0]  request;
    reg        busy;
    reg [1:0]  job;
    reg [3:0]  step;
    reg [7:0]  factor;
    reg [38:0] product_sum;
    reg [38:0] product_carry;
    reg        product_carry_in;
    reg        sticky;

    wire [2:0] request_next = request | {commit, settling[3]};
    wire [1:0] job_pick = request[JOB_RATIO] ? JOB_RATIO : (request[JOB_OWN0] ? JOB_OWN0 : JOB_OWN1);
    wire       job_start = ~busy & (|request);

    always @(posedge clk) begin
        if (!rst_n || clearing) begin
            request <= 3'd0;
        end else if (job_start) begin
            request <= request_next & ~(3'd1 << job_pick);
        end else begin
            request <= request_next;
        end
    end

    reg [38:0] multiplicand;

    always @(*) begin
        case (job)
            JOB_RATIO: multiplicand = {held_total_4, held_total_3, held_total_2, held_total_1, held_total_0};
            JOB_OWN0: multiplicand = {7'd0, fine_peak[0]};
            default: multiplicand = {7'd0, fine_peak[1]};
        endcase
    end

    // The words hold at most 39 bits after each step, since the product so far stays below the multiplicand.
    wire        multiplying = busy & ~step[3] & ~step[2];
    wire [40:0] addend_once = factor[0] ? {2'd0, multiplicand} : 41'd0;
    wire [40:0] addend_twice = factor[1] ? {1'b0, multiplicand, 1'b0} : 41'd0;
    wire [40:0] first_step_sum = {2'd0, product_sum} ^ {2'd0, product_carry} ^ addend_once;
    wire [38:0] first_step_majority = (product_sum & product_carry) | (product_sum & addend_once[38:0])
                                      | (product_carry & addend_once[38:0]);
    wire [40:0] first_step_carry = {1'b0, first_step_majority, product_carry_in};
    wire [40:0] second_step_sum = first_step_sum ^ first_step_carry ^ addend_twice;
    wire [39:0] second_step_majority = (first_step_sum[39:0] & first_step_carry[39:0])
                                       | (first_step_sum[39:0] & addend_twice[39:0])
                                       | (first_step_carry[39:0] & addend_twice[39:0]);
    wire [10:0] product_chunk_0 = {1'b0, product_sum[9:0]} + {1'b0, product_carry[9:0]} + {10'd0, product_carry_in};
    wire [10:0] product_chunk_1 = {1'b0, product_sum[19:10]} + {1'b0, product_carry[19:10]} + {10'd0, product_carry_in};
    wire [10:0] product_chunk_2 = {1'b0, product_sum[29:20]} + {1'b0, product_carry[29:20]} + {10'd0, product_carry_in};
    wire [8:0]  product_chunk_3 = product_sum[38:30] + product_carry[38:30] + {8'd0, product_carry_in};

    always @(posedge clk) begin
        if (!rst_n || clearing) begin
            busy <= 1'b0;
        end else if (job_start) begin
            busy <= 1'b1;
        end else if (step == STEP_DECIDE) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (job_start) begin
            job <= job_pick;
            step <= 4'd0;
            factor <= job_pick == JOB_RATIO ? arm_ratio : marker_own;
            product_sum <= 39'd0;
            product_carry <= 39'd0;
            product_carry_in <= 1'b0;
            sticky <= 1'b0;
        end else if (busy) begin
            step <= step + 4'd1;
            if (multiplying) begin
                factor <= {2'd0, factor[7:2]};
                product_sum <= second_step_sum[40:2];
                product_carry <= second_step_majority[39:1];
                product_carry_in <= second_step_sum[1] & second_step_majority[0];
                sticky <= sticky | second_step_sum[0] | (second_step_sum[1] ^ second_step_majority[0]);
            end
            if (step == STEP_CHUNK_0) begin
                product_sum[9:0] <= product_chunk_0[9:0];
                product_carry_in <= product_chunk_0[10];
            end
            if (step == STEP_CHUNK_1) begin
                product_sum[19:10] <= product_chunk_1[9:0];
                product_carry_in <= product_chunk_1[10];
            end
            if (step == STEP_CHUNK_2) begin
                product_sum[29:20] <= product_chunk_2[9:0];
                product_carry_in <= product_chunk_2[10];
            end
            if (step == STEP_CHUNK_3) begin
                product_sum[38:30] <= product_chunk_3;
            end
        end
    end

    // ratio test, peak * 1024 >= ratio * total
    // With the product held as floor(x / 256) and its sticky bit, the test is
    // {peak * 4, 1} > {product, sticky}, compared a chunk a cycle from the low end
    // as soon as the chunk is added.
    wire [39:0] peak_scaled = {6'd0, coarse_peak, 2'd0};
    reg  [9:0]  compared_left;
    reg  [9:0]  compared_right;
    reg         ratio_met;

    always @(*) begin
        case (step)
            STEP_COMPARE_0: begin
                compared_left = peak_scaled[9:0];
                compared_right = product_sum[9:0];
            end
            STEP_COMPARE_1: begin
                compared_left = peak_scaled[19:10];
                compared_right = product_sum[19:10];
            end
            STEP_COMPARE_2: begin
                compared_left = peak_scaled[29:20];
                compared_right = product_sum[29:20];
            end
            default: begin
                compared_left = peak_scaled[39:30];
                compared_right = {1'b0, product_sum[38:30]};
            end
        endcase
    end

    wire lower_greater = step == STEP_COMPARE_0 ? ~sticky : ratio_met;

    always @(posedge clk) begin
        if (busy && step >= STEP_COMPARE_0 && step <= STEP_COMPARE_3) begin
            ratio_met <= (compared_left > compared_right) | ((compared_left == compared_right) & lower_greater);
        end
    end

    always @(posedge clk) begin
        if (busy && step == STEP_RESULT && job == JOB_OWN0) begin
            own_threshold[0] <= scaled({1'b0, product_sum}, sticky, leak_shift);
        end
        if (busy && step == STEP_RESULT && job == JOB_OWN1) begin
            own_threshold[1] <= scaled({1'b0, product_sum}, sticky, leak_shift);
        end
    end

    // segment test and stability count
    // A segment adds to the count only when it passes the segment test, and one that fails clears it.
    reg  [3:0] steady_count;
    wire       segment_met = ratio_met & held_magnitude;
    wire [3:0] count_next = held_first ? 4'd0
                            : ((held_steady & segment_met) ? steady_count + {3'd0, steady_count != 4'd15} : 4'd0);
    wire       arming_met = held_base & segment_met & (count_next >= arm_segments) & (held_growing | ~lost);
    wire       ratio_deciding = busy & (step == STEP_DECIDE) & (job == JOB_RATIO);

    assign test_passed = ratio_deciding & arming_met;
    assign test_failed = ratio_deciding & ~arming_met;

    // every disarm restarts the count
    always @(posedge clk) begin
        if (!rst_n || clearing || leaving) begin
            steady_count <= 4'd0;
        end else if (ratio_deciding) begin
            steady_count <= count_next;
        end
    end

    // positions, windows and operand shift
    reg [4:0] peak_msb;
    integer   bit_index;

    always @(*) begin
        peak_msb = 5'd0;
        for (bit_index = 1; bit_index < 32; bit_index = bit_index + 1) begin
            if (coarse_peak[bit_index]) begin
                peak_msb = bit_index[4:0];
            end
        end
    end

    wire [6:0] shift_excess = {2'd0, peak_msb} - {3'd0, leak_shift} - 7'd7;
    wire [3:0] shift_value = shift_excess[6] ? 4'd0 : (shift_excess[5:4] != 2'd0 ? 4'd15 : shift_excess[3:0]);
    reg  [3:0] peak_shift;

    always @(posedge clk) begin
        if (settling[0]) begin
            peak_shift <= shift_value;
        end
    end

    // The last pair of a segment reaches the window maxima in the cycle of segment_end, so they
    // are compared one cycle later. Ties place stream 1 at P + d.
    reg        plus_wins_hold;
    wire [6:0] position0 = (two_streams & ~plus_wins_hold) ? earlier_lag - distance : earlier_lag;
    wire [6:0] position1 = plus_wins_hold ? earlier_lag + distance : earlier_lag;

    always @(posedge clk) begin
        if (settling[0]) begin
            plus_wins_hold <= label_peak[0] >= label_peak[1];
        end
    end

    always @(posedge clk) begin
        if (test_passed && !armed_state) begin
            window_first[0] <= position0 - QUARTER;
            window_first[1] <= position1 - QUARTER;
        end
    end

    // After a gain step the operand shift follows the peak up, from the passes of the next segment
    // on. It changes in the cycle after the segment end, because the estimator takes the shift
    // with the pass start, a cycle after the window's last beat.
    reg [3:0] shift_state;
    reg       shift_rising;

    always @(posedge clk) begin
        if (!rst_n) begin
            shift_rising <= 1'b0;
        end else begin
            shift_rising <= switching & armed_state & (level_used | level_release) & (peak_shift > shift_state);
        end
    end

    always @(posedge clk) begin
        if (test_passed && !armed_state) begin
            shift_state <= peak_shift;
        end else if (shift_rising) begin
            shift_state <= peak_shift;
        end
    end

    assign armed = armed_state;
    assign disarm = disarm_pulse;
    assign timing = {timing_valid[1], timing_lag[1] & {7{timing_valid[1]}},
                     timing_valid[0], timing_lag[0] & {7{timing_valid[0]}}};
    assign marker = marker_pulse;
    assign marker_stream = marker_from_one;
    assign marker_time = marker_sample;
    assign pass_start = pass_pulse;
    assign pass_tag0 = tag[0];
    assign pass_tag1 = tag[1];
    assign pass_slot0 = tag_slot[0];
    assign pass_slot1 = tag_slot[1];
    assign window_start0 = window_first[0];
    assign window_start1 = window_first[1];
    assign operand_shift = shift_state;

endmodule
