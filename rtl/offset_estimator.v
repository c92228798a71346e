// Joint carrier-offset estimator at the centre of the strip.
// The lane sums are registered on start and shifted one angle a cycle into the channel sum and
// normalization, so the CORDIC takes the six angles in consecutive cycles (channel 0 at one, two
// and three segments, then channel 1). Each angle is multiplied by its weight as it leaves the
// CORDIC and accumulated, together with the turns that unwrapping adds, so done comes 24 cycles
// after start.
module offset_estimator (
    input          clk,
    input          rst_n,
    input          start,
    input  [3:0]   lane_used,
    input  [767:0] lane_sums,
    input  [15:0]  weight_both0,
    input  [15:0]  weight_both1,
    input  [15:0]  weight_one0,
    input  [15:0]  weight_one1,
    output         done,
    output [23:0]  offset,
    output         offset_valid,
    output [1:0]   channel_valid,
    output [3:0]   lanes_used
);

    localparam [4:0] LAST_STEP = 5'd24;

    // step counter
    // Step n is the n-th cycle after start. A new start abandons a computation in progress.
    reg [4:0] step;
    reg       finished;

    always @(posedge clk) begin
        if (!rst_n) begin
            step <= 5'd0;
        end else if (start) begin
            step <= 5'd1;
        end else if (step == 5'd0 || step == LAST_STEP) begin
            step <= 5'd0;
        end else begin
            step <= step + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            finished <= 1'b0;
        end else begin
            finished <= !start && step == LAST_STEP - 5'd1;
        end
    end

    assign done = finished;

    // centre end of the transport
    // Angle k takes the pair of lane sums in bits 128k+127:128k, and the register shifts one
    // pair down in every cycle after start.
    wire [767:0] ordered = {
        lane_sums[767:704], lane_sums[575:512],
        lane_sums[703:640], lane_sums[511:448],
        lane_sums[639:576], lane_sums[447:384],
        lane_sums[383:320], lane_sums[191:128],
        lane_sums[319:256], lane_sums[127:64],
        lane_sums[255:192], lane_sums[63:0]
    };

    reg [767:0] pairs;
    reg [3:0]   used;

    always @(posedge clk) begin
        if (start) begin
            pairs <= ordered;
        end else begin
            pairs <= {pairs[767:640], pairs[767:128]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            used <= 4'd0;
        end else if (start) begin
            used <= lane_used;
        end
    end

    assign channel_valid = {|used[3:2], |used[1:0]};
    assign offset_valid = |used;
    assign lanes_used = used;

    // channel sums
    // The negated sums are formed beside the sums, so the magnitudes need no adder of their own.
    wire signed [32:0] first_i = $signed({pairs[31], pairs[31:0]});
    wire signed [32:0] first_q = $signed({pairs[63], pairs[63:32]});
    wire signed [32:0] second_i = $signed({pairs[95], pairs[95:64]});
    wire signed [32:0] second_q = $signed({pairs[127], pairs[127:96]});
    wire [32:0]        sum_i = first_i + second_i;
    wire [32:0]        sum_q = first_q + second_q;
    wire [32:0]        negated_i = ~first_i + ~second_i + 33'd2;
    wire [32:0]        negated_q = ~first_q + ~second_q + 33'd2;
    wire [32:0]        magnitude_i = sum_i[32] ? negated_i : sum_i;
    wire [32:0]        magnitude_q = sum_q[32] ? negated_q : sum_q;

    reg [32:0] channel_i;
    reg [32:0] channel_q;
    reg [32:0] magnitudes;

    always @(posedge clk) begin
        channel_i <= sum_i;
        channel_q <= sum_q;
        magnitudes <= magnitude_i | magnitude_q;
    end

    // normalization
    // The leading one of max(|x|, |y|) is the leading one of |x| | |y|. Shifting x * 2^18 right by
    // that position puts it on bit 18, which is a left shift for positions below 18.
    reg [5:0] leading;
    integer   bit_index;

    always @(*) begin
        leading = 6'd0;
        for (bit_index = 1; bit_index < 33; bit_index = bit_index + 1) begin
            if (magnitudes[bit_index]) begin
                leading = bit_index[5:0];
            end
        end
    end

    wire [51:0] scaled_i = {channel_i[32], channel_i, 18'd0};
    wire [51:0] scaled_q = {channel_q[32], channel_q, 18'd0};
    reg [19:0]  shifted_i;
    reg [19:0]  shifted_q;
    integer     position;

    always @(*) begin
        shifted_i = scaled_i[19:0];
        shifted_q = scaled_q[19:0];
        for (position = 1; position < 33; position = position + 1) begin
            if (leading == position[5:0]) begin
                shifted_i = scaled_i[position +: 20];
                shifted_q = scaled_q[position +: 20];
            end
        end
    end

    reg [19:0] normal_i;
    reg [19:0] normal_q;

    always @(posedge clk) begin
        normal_i <= shifted_i;
        normal_q <= shifted_q;
    end

    // angles
    wire [15:0] angle;

    cordic_vectoring u_cordic (
        .clk   (clk),
        .in_x  (normal_i),
        .in_y  (normal_q),
        .angle (angle)
    );

    // weights
    // A channel without a used lane gets weight 0, so it adds nothing to the fit. Angle k leaves
    // the CORDIC at step 16 + k, and its weight times (k mod 3) + 1 is loaded one step earlier.
    // The triple weight is the double weight, loaded the step before, plus the weight.
    wire        both_valid = &channel_valid;
    wire [15:0] weight0 = channel_valid[0] ? (both_valid ? weight_both0 : weight_one0) : 16'd0;
    wire [15:0] weight1 = channel_valid[1] ? (both_valid ? weight_both1 : weight_one1) : 16'd0;
    reg [17:0]  multiplicand;

    always @(posedge clk) begin
        case (step)
            5'd16: multiplicand <= {1'b0, weight0, 1'b0};
            5'd17: multiplicand <= multiplicand + {2'b00, weight0};
            5'd18: multiplicand <= {2'b00, weight1};
            5'd19: multiplicand <= {1'b0, weight1, 1'b0};
            5'd20: multiplicand <= multiplicand + {2'b00, weight1};
            default: multiplicand <= {2'b00, weight0};
        endcase
    end

    // fit, products
    // The fit sums j * W * (t_j + 65536 * n_j) over both channels and the three separations j,
    // where n_j is the number of turns that unwrapping adds to t_j. The product with the angle is
    // taken in three slices of the angle to fit the cycle, and the slices are added in the next.
    wire        at_one = step == 5'd16 || step == 5'd19;
    wire        at_two = step == 5'd17 || step == 5'd20;
    wire        at_three = step == 5'd18 || step == 5'd21;
    wire [23:0] product_low = {6'd0, multiplicand} * {18'd0, angle[5:0]};
    wire [23:0] product_middle = {6'd0, multiplicand} * {18'd0, angle[11:6]};
    wire [21:0] product_high = $signed({1'b0, multiplicand}) * $signed(angle[15:12]);
    wire [2:0]  turns_two;
    wire [2:0]  turns_three;
    wire [15:0] fraction_two_unused;
    wire [15:0] fraction_three_unused;

    reg [15:0]  first_angle;
    reg [17:0]  base_three;

    assign {turns_two, fraction_two_unused} = {{2{first_angle[15]}}, first_angle, 1'b0} + 19'd32768 - {{3{angle[15]}}, angle};
    assign {turns_three, fraction_three_unused} = {base_three[17], base_three} - {{3{angle[15]}}, angle};

    always @(posedge clk) begin
        if (at_one) begin
            first_angle <= angle;
        end
    end

    always @(posedge clk) begin
        if (at_two) begin
            base_three <= {{2{first_angle[15]}}, first_angle} + {first_angle[15], first_angle, 1'b0} + 18'd32768;
        end
    end

    reg [23:0]        low;
    reg [23:0]        middle;
    reg [21:0]        high;
    reg signed [2:0]  turns;
    reg [17:0]        turn_weight;

    always @(posedge clk) begin
        low <= product_low;
        middle <= product_middle;
        high <= product_high;
        turn_weight <= multiplicand;
        if (at_two) begin
            turns <= turns_two;
        end else if (at_three) begin
            turns <= turns_three;
        end else begin
            turns <= 3'sd0;
        end
    end

    // fit, product sum
    // The product fits in 34 bits, so the high slice needs no sign above them.
    reg [33:0]        product;
    reg signed [21:0] turn_term;

    always @(posedge clk) begin
        product <= {10'd0, low} + {4'd0, middle, 6'd0} + {high, 12'd0};
        turn_term <= $signed({1'b0, turn_weight}) * turns;
    end

    // fit, accumulation
    // The sum is at most 2^36.5 in magnitude, so bits 37:16 always fit in the 24-bit offset and
    // no saturation is needed.
    wire signed [37:0] term = $signed({{4{product[33]}}, product}) + $signed({turn_term, 16'd0});

    reg signed [37:0] total;

    always @(posedge clk) begin
        if (step == 5'd18) begin
            total <= term;
        end else if (step > 5'd18 && step < 5'd24) begin
            total <= total + term;
        end
    end

    assign offset = {{2{total[37]}}, total[37:16]};

endmodule
