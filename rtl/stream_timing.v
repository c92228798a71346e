// Stream timing of one lane: coarse and fine running maxima, arming, end marker and passes.
// Each beat is compared within itself first, then a one-cycle running maximum over
// the segment gives the coarse peak, and one over each stream's window gives its
// timing. The coarse marker threshold is multiplied out while the segment runs, and a
// marker test that comes before it is ready waits with its Gb sample. The arming test
// and the window-peak thresholds share a second shift-and-add multiplier, so an arming
// or disarming decision takes effect at the end of the following segment.
module stream_timing #(
    parameter WINDOW = 16
) (
    input         clk,
    input         rst_n,
    input         stop,
    input         in_valid,
    input         in_start,
    input  [5:0]  in_pair,
    input  [31:0] in_sum_even,
    input  [31:0] in_sum_odd,
    input  [15:0] in_gb_even,
    input  [15:0] in_gb_odd,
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

    wire       lane_clear = stop | (in_valid & in_start);
    wire       disarm = lane_clear | rearm;
    wire       beat_last = in_pair == 6'd63;
    wire       switching = in_valid & beat_last;
    wire [6:0] distance = shift1 - shift0;
    wire [1:0] enabled = {two_streams, 1'b1};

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

    wire leaving = switching & armed_state & ~armed_next;

    // beat compare, ties to the even lag
    wire        odd_larger = in_sum_odd > in_sum_even;
    wire [31:0] beat_larger = odd_larger ? in_sum_odd : in_sum_even;
    wire [31:0] beat_smaller = odd_larger ? in_sum_even : in_sum_odd;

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

    // marker test at each stream's timing lag
    reg [1:0]  tested;
    reg [1:0]  own_passed;
    reg [1:0]  coarse_passed;
    reg [15:0] tested_gb [0:1];

    always @(*) begin
        for (s = 0; s < 2; s = s + 1) begin
            tested[s] = in_valid & ~lane_clear & armed_state & timing_valid[s] & enabled[s]
                        & (in_pair == timing_lag[s][6:1]) & ~freeze & ~marked;
            tested_gb[s] = timing_lag[s][0] ? in_gb_odd : in_gb_even;
            own_passed[s] = {tested_gb[s], 1'b1} > own_threshold[s];
            coarse_passed[s] = {tested_gb[s], 1'b1} > coarse_threshold;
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
            waiting_passed[s] = waiting[s] & coarse_ready & ({waiting_gb[s], 1'b1} > coarse_threshold);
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
            if (!rst_n || disarm || coarse_ready) begin
                waiting[s] <= 1'b0;
            end else if (tested[s] && own_passed[s]) begin
                waiting[s] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            if (tested[s] && !coarse_ready) begin
                waiting_gb[s] <= tested_gb[s];
                waiting_lag[s] <= timing_lag[s];
            end
        end
        if (|tested && !coarse_ready) begin
            waiting_segment <= in_time[15:7];
        end
    end

    // earlier sample first, then stream 0
    wire one_wins = passed[1] & (~passed[0] | (passed_lag[1] < passed_lag[0]));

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
        if (!rst_n || disarm) begin
            marked <= 1'b0;
        end else if (|passed) begin
            marked <= 1'b1;
        end
    end

    // pass starts
    reg [1:0]  pass_pulse;
    reg [15:0] tag [0:1];
    reg [1:0]  tag_slot [0:1];
    wire [1:0] pass_now = {2{in_valid & ~freeze & ~marked & ~disarm}} & span_last & window_open;

    // The search ends at the marker sample, so no pass starts on the marker beat, and a
    // pass that ends while a marker test waits starts only if that test fails.
    wire       test_waiting = |waiting;
    wire       released = test_waiting & coarse_ready & ~(|waiting_passed);
    wire       holding_back = test_waiting & ~released;
    wire       pass_wait = holding_back | (|(tested & own_passed & {2{~coarse_ready}}));
    reg  [1:0] pass_held;

    always @(posedge clk) begin
        if (!rst_n || disarm || coarse_ready) begin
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
            if (!rst_n || disarm || leaving) begin
                window_open[s] <= 1'b0;
            end else if (in_valid && span_first[s]) begin
                window_open[s] <= opening[s];
            end else if (in_valid && span_last[s]) begin
                window_open[s] <= 1'b0;
            end
        end
    end

    // Arming and disarming take effect at the end of the segment after the decision.
    wire test_passed;
    wire test_failed;
    wire falling;
    reg [3:0] failures;
    wire [3:0] failures_next = failures + {3'd0, failures != 4'd15};

    always @(posedge clk) begin
        if (!rst_n || disarm) begin
            armed_state <= 1'b0;
            armed_next <= 1'b0;
        end else begin
            if (switching) begin
                armed_state <= armed_next;
            end
            if (test_passed && !armed_state) begin
                armed_next <= 1'b1;
            end else if (falling || (test_failed && armed_state && failures_next >= arm_segments)) begin
                armed_next <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || disarm || test_passed) begin
            failures <= 4'd0;
        end else if (test_failed && armed_state) begin
            failures <= failures_next;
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
            searched_1 <= {2{in_valid & ~disarm}} & searched;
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
        even_inside_1 <= even_inside;
        odd_inside_1 <= odd_inside;
        first_1 <= span_first;
        last_1 <= span_last;
    end

    wire [6:0]  beat_lag = {pair_1, odd_larger_1};
    wire [31:0] sum_even_1 = odd_larger_1 ? smaller_1 : larger_1;
    wire [31:0] sum_odd_1 = odd_larger_1 ? larger_1 : smaller_1;

    // coarse maximum and total
    reg [31:0] coarse_run;
    reg [6:0]  coarse_run_lag;
    reg [38:0] total;
    reg [31:0] coarse_peak;
    reg [6:0]  coarse_lag;
    reg [6:0]  earlier_lag;

    wire coarse_take = valid_1 & (segment_begin | (larger_1 > coarse_run));

    always @(posedge clk) begin
        if (coarse_take) begin
            coarse_run <= larger_1;
            coarse_run_lag <= beat_lag;
        end
    end

    always @(posedge clk) begin
        if (valid_1) begin
            total <= (segment_begin ? 39'd0 : total) + {7'd0, larger_1} + {7'd0, smaller_1};
        end
    end

    // The captures sit at P - d and P + d, with P the previous segment's coarse lag. The
    // two lags differ by 2d, so they share a parity and meet in one beat only when equal.
    wire [6:0]  previous_lag = segment_begin ? coarse_run_lag : coarse_lag;
    wire [6:0]  minus_lag = previous_lag - distance;
    wire [5:0]  plus_pair = minus_lag[6:1] + distance[5:0];
    wire        minus_hit = valid_1 & (minus_lag[6:1] == pair_1);
    wire        plus_hit = valid_1 & (plus_pair == pair_1);
    wire [31:0] target_sum = minus_lag[0] ? sum_odd_1 : sum_even_1;

    reg        captured;
    reg        captured_plus;
    reg [31:0] captured_sum;
    reg        plus_wins;

    // For a held plus sum held_wins means captured >= target, for a held minus sum captured > target.
    wire holding = captured & ~segment_begin;
    wire held_wins = {captured_sum, captured_plus} > {target_sum, 1'b0};

    always @(posedge clk) begin
        if (!rst_n) begin
            captured <= 1'b0;
        end else if (valid_1) begin
            captured <= holding | minus_hit | plus_hit;
        end
    end

    always @(posedge clk) begin
        if (minus_hit && plus_hit) begin
            plus_wins <= 1'b1;
        end else if ((minus_hit || plus_hit) && holding) begin
            plus_wins <= held_wins ~^ captured_plus;
        end
    end

    always @(posedge clk) begin
        if ((minus_hit || plus_hit) && !holding) begin
            captured_plus <= plus_hit;
            captured_sum <= target_sum;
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
    wire [1:0] window_done = {2{valid_1 & ~freeze & ~marked & ~disarm}} & searched_1 & last_1;
    wire [1:0] commit_now = window_done & {2{~holding_back}};
    reg  [1:0] commit_held;
    wire [1:0] commit = commit_now | (commit_held & {2{released}});

    always @(posedge clk) begin
        if (!rst_n || disarm || coarse_ready) begin
            commit_held <= 2'd0;
        end else begin
            commit_held <= commit_held | (window_done & {2{test_waiting}});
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
        if (!rst_n || disarm || leaving_1) begin
            timing_valid <= 2'd0;
        end else begin
            timing_valid <= timing_valid | commit;
        end
    end

    // stage 2 segment end
    reg        segment_end;
    reg        segment_full;
    reg        first_segment;
    reg [3:0]  steady_count;
    reg [38:0] total_hold;
    reg        plus_wins_hold;

    always @(posedge clk) begin
        if (!rst_n || lane_clear) begin
            segment_end <= 1'b0;
        end else begin
            segment_end <= valid_1 & (pair_1 == 6'd63);
        end
    end

    always @(posedge clk) begin
        segment_full <= full_1;
    end

    // stability, either stream's lag
    wire [6:0] lag_step = coarse_run_lag - coarse_lag;
    wire [6:0] lag_step_plus = lag_step - distance;
    wire [6:0] lag_step_minus = lag_step + distance;
    wire       steady = (lag_step == 7'd0) | (lag_step == 7'd1) | (lag_step == 7'd127)
                        | (two_streams & ((lag_step_plus == 7'd0) | (lag_step_plus == 7'd1) | (lag_step_plus == 7'd127)))
                        | (two_streams & ((lag_step_minus == 7'd0) | (lag_step_minus == 7'd1) | (lag_step_minus == 7'd127)));
    wire [3:0] count_next = first_segment ? 4'd0 : (steady ? steady_count + {3'd0, steady_count != 4'd15} : 4'd0);

    // The ratio part of each segment's arming test waits for the multiplier.
    wire test_base = segment_full & ~freeze & (coarse_run != 32'd0) & (count_next >= arm_segments);
    wire ratio_request = segment_end & test_base;

    always @(posedge clk) begin
        if (!rst_n || lane_clear) begin
            first_segment <= 1'b1;
        end else if (segment_end) begin
            first_segment <= 1'b0;
        end
    end

    // every disarm restarts the count
    always @(posedge clk) begin
        if (!rst_n || disarm || leaving) begin
            steady_count <= 4'd0;
        end else if (segment_end) begin
            steady_count <= count_next;
        end
    end

    // An armed lane also disarms when its peak falls below half the highest since arming.
    reg [31:0] highest;
    assign falling = segment_end & armed_state & ({coarse_run, 1'b0} < {1'b0, highest});

    always @(posedge clk) begin
        if (test_passed && !armed_state) begin
            highest <= coarse_peak;
        end else if (segment_end && armed_state && coarse_run > highest) begin
            highest <= coarse_run;
        end
    end

    always @(posedge clk) begin
        if (segment_end) begin
            coarse_peak <= coarse_run;
            coarse_lag <= coarse_run_lag;
            earlier_lag <= coarse_lag;
            total_hold <= total;
            plus_wins_hold <= plus_wins;
        end
    end

    // The coarse-threshold multiply restarts whenever the running maximum changes, so it is
    // normally done when the segment ends. Otherwise it finishes on the held peak.
    reg        tracking_restart;
    reg        tracking_busy;
    reg        closing;
    reg [2:0]  tracking_step;
    reg [32:0] tracking_product;
    reg        tracking_sticky;

    wire [31:0] tracked = closing ? coarse_peak : coarse_run;
    wire [32:0] tracking_partial = tracking_product + (marker_coarse[tracking_step] ? {1'b0, tracked} : 33'd0);
    wire        tracking_done = tracking_busy & (tracking_step == 3'd7);
    wire        close_now = segment_end & ~tracking_restart & (~tracking_busy | tracking_done);
    wire        close_later = closing & tracking_done;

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
        end else if (tracking_restart && !closing) begin
            tracking_busy <= 1'b1;
        end else if (tracking_done) begin
            tracking_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (tracking_restart && !closing) begin
            tracking_step <= 3'd0;
            tracking_product <= 33'd0;
            tracking_sticky <= 1'b0;
        end else if (tracking_busy) begin
            tracking_step <= tracking_step + 3'd1;
            tracking_product <= {1'b0, tracking_partial[32:1]};
            tracking_sticky <= tracking_sticky | tracking_partial[0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n || stop) begin
            closing <= 1'b0;
        end else if (segment_end && !close_now) begin
            closing <= 1'b1;
        end else if (tracking_done) begin
            closing <= 1'b0;
        end
    end

    // product registers, or the last partial sum
    wire [39:0] tracked_floor = tracking_done ? {8'd0, tracking_partial[32:1]} : {7'd0, tracking_product};
    wire        tracked_sticky = tracking_sticky | (tracking_done & tracking_partial[0]);

    always @(posedge clk) begin
        if (close_now || close_later) begin
            coarse_threshold <= scaled(tracked_floor, tracked_sticky, leak_shift);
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

    // shared multiplier for ratio and thresholds
    reg [2:0]  request;
    reg        busy;
    reg [1:0]  job;
    reg [3:0]  step;
    reg [39:0] product;
    reg        sticky;

    wire [2:0] request_next = request | {commit, ratio_request};
    wire [1:0] job_pick = request[JOB_RATIO] ? JOB_RATIO : (request[JOB_OWN0] ? JOB_OWN0 : JOB_OWN1);
    wire       job_start = ~busy & (|request);

    always @(posedge clk) begin
        if (!rst_n || disarm) begin
            request <= 3'd0;
        end else if (job_start) begin
            request <= request_next & ~(3'd1 << job_pick);
        end else begin
            request <= request_next;
        end
    end

    reg [38:0] multiplicand;
    reg [7:0]  multiplier;

    always @(*) begin
        case (job)
            JOB_RATIO: begin
                multiplicand = total_hold;
                multiplier = arm_ratio;
            end
            JOB_OWN0: begin
                multiplicand = {7'd0, fine_peak[0]};
                multiplier = marker_own;
            end
            default: begin
                multiplicand = {7'd0, fine_peak[1]};
                multiplier = marker_own;
            end
        endcase
    end

    wire        multiplying = busy & ~step[3];
    wire        finishing = busy & step[3];
    wire [39:0] partial = product + (multiplier[step[2:0]] ? {1'b0, multiplicand} : 40'd0);

    always @(posedge clk) begin
        if (!rst_n || disarm) begin
            busy <= 1'b0;
        end else if (job_start) begin
            busy <= 1'b1;
        end else if (finishing) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (job_start) begin
            job <= job_pick;
            step <= 4'd0;
            product <= 40'd0;
            sticky <= 1'b0;
        end else if (multiplying) begin
            step <= step + 4'd1;
            product <= {1'b0, partial[39:1]};
            sticky <= sticky | partial[0];
        end
    end

    // ratio test
    wire ratio_pass = {6'd0, coarse_peak, 2'd0, 1'b1} > {product, sticky};
    assign test_passed = finishing & (job == JOB_RATIO) & ratio_pass;
    assign test_failed = (segment_end & ~test_base) | (finishing & (job == JOB_RATIO) & ~ratio_pass);

    always @(posedge clk) begin
        if (finishing && job == JOB_OWN0) begin
            own_threshold[0] <= scaled(product, sticky, leak_shift);
        end
        if (finishing && job == JOB_OWN1) begin
            own_threshold[1] <= scaled(product, sticky, leak_shift);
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

    // Streams are placed around the same P as the captures.
    wire [6:0] position0 = (two_streams & ~plus_wins_hold) ? earlier_lag - distance : earlier_lag;
    wire [6:0] position1 = plus_wins_hold ? earlier_lag + distance : earlier_lag;
    reg  [3:0] shift_state;

    always @(posedge clk) begin
        if (test_passed && !armed_state) begin
            window_first[0] <= position0 - QUARTER;
            window_first[1] <= position1 - QUARTER;
            shift_state <= shift_value;
        end
    end

    assign armed = armed_state;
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
