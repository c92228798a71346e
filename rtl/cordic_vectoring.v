// Vectoring CORDIC of 14 stages that gives the angle of one normalized vector per cycle.
// Stage 0 also does the quadrant start, and stages 12 and 13 share the last cycle, so the angle
// comes out 13 cycles after the vector. The angle runs with two guard bits (units of pi/131072)
// and is rounded to units of pi/32768 at the end. Each y register is only as wide as the bound of
// its stage (|y| < x / 2^(i-1) + i), and x never goes negative, so x is kept unsigned.
module cordic_vectoring (
    input                clk,
    input  signed [19:0] in_x,
    input  signed [19:0] in_y,
    output        [15:0] angle
);

    // round(atan(2^-i) * 131072 / pi), stage 0 in the low bits
    localparam [251:0] ANGLES = {
        18'd5,    18'd10,   18'd20,    18'd41,    18'd81,    18'd163,   18'd326,
        18'd652,  18'd1303, 18'd2604,  18'd5188,  18'd10221, 18'd19344, 18'd32768
    };

    genvar i;

    // stage 0 with the quadrant start
    // The vector is negated when x < 0. The three signed sums that stage 0 can give are formed
    // first, and the direction, which needs a test of y for zero, only selects among them.
    wire        negative = in_x[19];
    wire        first_up = negative ? (in_y[19] | (in_y == 20'd0)) : ~in_y[19];
    wire [20:0] x_start = {in_x[19], in_x} ^ {21{negative}};
    wire [20:0] y_start = {in_y[19], in_y} ^ {21{negative}};
    wire [20:0] sum_both = x_start + y_start + {19'd0, negative, 1'b0};
    wire [20:0] x_minus_y = x_start + ~y_start + 21'd1;
    wire [20:0] y_minus_x = y_start + ~x_start + 21'd1;
    wire [17:0] first_z_next = {negative, 17'd0} + (first_up ? ANGLES[17:0] : -ANGLES[17:0]);

    reg [20:0] first_x;
    reg [20:0] first_y;
    reg [17:0] first_z;

    always @(posedge clk) begin
        first_x <= first_up ? sum_both : x_minus_y;
        first_y <= first_up ? y_minus_x : sum_both;
        first_z <= first_z_next;
    end

    // stages 1 to 10
    generate
        for (i = 1; i < 11; i = i + 1) begin : stage
            localparam integer IN_WIDTH = (i == 1) ? 21 : 23 - i;
            localparam integer OUT_WIDTH = 22 - i;

            wire [20:0]         x_in;
            wire [IN_WIDTH-1:0] y_in;
            wire [17:0]         z_in;

            if (i == 1) begin : from_first
                assign x_in = first_x;
                assign y_in = first_y;
                assign z_in = first_z;
            end else begin : from_previous
                assign x_in = stage[i-1].x;
                assign y_in = stage[i-1].y;
                assign z_in = stage[i-1].z;
            end

            wire                 up = $signed(y_in) >= 0;
            wire [IN_WIDTH-1:0]  y_shifted = $signed(y_in) >>> i;
            wire [20:0]          y_term = {{(22 - IN_WIDTH){y_shifted[IN_WIDTH-1]}}, y_shifted[IN_WIDTH-2:0]};
            wire [OUT_WIDTH-1:0] x_shifted = {1'b0, x_in[20:i]};
            wire [17:0]          angle_step = ANGLES[18*i +: 18];

            reg [20:0]          x;
            reg [OUT_WIDTH-1:0] y;
            reg [17:0]          z;

            always @(posedge clk) begin
                x <= up ? x_in + y_term : x_in - y_term;
                y <= up ? y_in[OUT_WIDTH-1:0] - x_shifted : y_in[OUT_WIDTH-1:0] + x_shifted;
                z <= up ? z_in + angle_step : z_in - angle_step;
            end
        end
    endgenerate

    // stage 11
    // Here y >>> 11 is 0 or -1, so x only steps up by one when y < 0. Stage 12 reads x only
    // above bit 11, so only those bits and their carry are kept.
    wire        eleventh_up = $signed(stage[10].y) >= 0;
    wire        eleventh_carry = ~eleventh_up & (&stage[10].x[11:0]);
    wire [10:0] eleventh_x_shifted = {1'b0, stage[10].x[20:11]};

    reg [8:0]  twelfth_x;
    reg [10:0] twelfth_y;
    reg [17:0] twelfth_z;

    always @(posedge clk) begin
        twelfth_x <= stage[10].x[20:12] + {8'd0, eleventh_carry};
        twelfth_y <= eleventh_up ? stage[10].y[10:0] - eleventh_x_shifted : stage[10].y[10:0] + eleventh_x_shifted;
        twelfth_z <= eleventh_up ? stage[10].z + ANGLES[215:198] : stage[10].z - ANGLES[215:198];
    end

    // stages 12 and 13
    // Stage 13 needs only the sign of y and adds A[13] or -A[13], so both of its results are
    // formed beside stage 12, with the rounding of the guard bits, and the sign selects one.
    wire              twelfth_up = $signed(twelfth_y) >= 0;
    wire [9:0]        twelfth_x_shifted = {1'b0, twelfth_x};
    wire signed [9:0] last_y = twelfth_up ? twelfth_y[9:0] - twelfth_x_shifted : twelfth_y[9:0] + twelfth_x_shifted;
    wire [17:0]       angle_twelve = ANGLES[233:216];
    wire [17:0]       angle_thirteen = ANGLES[251:234];
    wire [17:0]       rounding = 18'd2;
    wire [17:0]       up_steps = twelfth_up ? angle_twelve + angle_thirteen + rounding : angle_thirteen - angle_twelve + rounding;
    wire [17:0]       down_steps = twelfth_up ? angle_twelve - angle_thirteen + rounding : rounding - angle_twelve - angle_thirteen;
    wire [15:0]       angle_up;
    wire [15:0]       angle_down;
    wire [1:0]        guard_up_unused;
    wire [1:0]        guard_down_unused;

    assign {angle_up, guard_up_unused} = twelfth_z + up_steps;
    assign {angle_down, guard_down_unused} = twelfth_z + down_steps;

    reg [15:0] result;

    always @(posedge clk) begin
        result <= (last_y >= 0) ? angle_up : angle_down;
    end

    assign angle = result;

endmodule
