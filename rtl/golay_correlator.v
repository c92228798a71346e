// Ga128 and Gb128 correlator of one lane, two samples a clock.
// Each sample is derotated by (-j)^n and passes the seven stages of the efficient
// Golay correlator, two stages a cycle, as four real paths (even I, even Q, odd I, odd Q).
// The delays sit on the b branch, so the impulse response is the recursion's own output
// and the standard's Ga128 and Gb128, which read it backwards, are matched. The 64-sample
// delay of the last stage is the 32x46 register file, which holds b6 rounded to 23 bits
// a sample, and the last stage adds straight after its read register.
// A gap or a reset restarts the lag count, and the words stay invalid for 64 valid beats.
// Each word also flags a rise of the input level: the fast mean of |I| + |Q| has reached 1.5 times
// the slow mean held at the last segment end and not yet fallen below 1.25 times that.
module golay_correlator (
    input          clk,
    input          rst_n,
    input          in_valid,
    input  [31:0]  in_data,
    output         out_valid,
    output [104:0] out_word
);

    // lag pair count and restart
    reg  [5:0] lag_pair;
    reg        warm;
    reg        fresh;

    always @(posedge clk) begin
        if (!rst_n || !in_valid) begin
            lag_pair <= 6'd0;
            warm <= 1'b0;
            fresh <= 1'b1;
        end else begin
            lag_pair <= lag_pair + 6'd1;
            if (lag_pair == 6'd63)
                warm <= 1'b1;
            if (warm)
                fresh <= 1'b0;
        end
    end

    wire word_valid = in_valid && warm;
    wire word_restart = in_valid && warm && fresh;

    // tags along the pipeline
    reg  [2:0] beat_valid_stage;
    reg  [5:0] valid_stage;
    reg  [5:0] restart_stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid_stage <= 3'b000;
            valid_stage <= 6'd0;
            restart_stage <= 6'd0;
        end else begin
            beat_valid_stage <= {beat_valid_stage[1:0], in_valid};
            valid_stage <= {valid_stage[4:0], word_valid};
            restart_stage <= {restart_stage[4:0], word_restart};
        end
    end

    // derotation by (-j)^n
    reg  [15:0] previous_odd;

    always @(posedge clk) begin
        previous_odd <= in_data[31:16];
    end

    wire       negate = lag_pair[0];
    wire [9:0] even_i = {{2{in_data[7]}}, in_data[7:0]};
    wire [9:0] even_q = {{2{in_data[15]}}, in_data[15:8]};
    wire [9:0] odd_i = {{2{in_data[23]}}, in_data[23:16]};
    wire [9:0] odd_q = {{2{in_data[31]}}, in_data[31:24]};
    wire [9:0] previous_i = {{2{previous_odd[7]}}, previous_odd[7:0]};
    wire [9:0] previous_q = {{2{previous_odd[15]}}, previous_odd[15:8]};

    wire [9:0] even_real = negate ? -even_i : even_i;
    wire [9:0] even_imag = negate ? -even_q : even_q;
    wire [9:0] odd_real = negate ? -odd_q : odd_q;
    wire [9:0] odd_imag = negate ? odd_i : -odd_i;
    wire [9:0] previous_real = negate ? previous_q : -previous_q;
    wire [9:0] previous_imag = negate ? -previous_i : previous_i;

    // x(n - 1) and x(n) of the paths even I, even Q, odd I and odd Q
    wire [39:0] earlier_x = {even_imag, even_real, previous_imag, previous_real};
    wire [39:0] current_x = {odd_imag, odd_real, even_imag, even_real};

    // delay file of b6, read 31 words behind the write
    reg  [4:0]  write_address;
    wire [4:0]  read_address = write_address + 5'd1;
    wire [45:0] delay_wdata;
    wire [45:0] delay_rdata;

    always @(posedge clk) begin
        if (!rst_n)
            write_address <= 5'd0;
        else if (beat_valid_stage[2])
            write_address <= write_address + 5'd1;
    end

    regfile_32x46 u_delay (
        .clk   (clk),
        .wen   (beat_valid_stage[2]),
        .waddr (write_address),
        .wdata (delay_wdata),
        .wmask ({46{1'b1}}),
        .ren   (beat_valid_stage[2]),
        .raddr (read_address),
        .rdata (delay_rdata)
    );

    wire [63:0] ga_word;
    wire [63:0] gb_abs;

    // The delay lines invert at every stage, because the kit's flip-flops have
    // only an inverted output, and so need no inverter between two flip-flops.
    // Each line ends on the true value. The registers that drive the file, pass
    // Ga along or drive the outputs hold their values inverted for the same reason.

    genvar path;
    generate
        for (path = 0; path < 4; path = path + 1) begin : stage_path
            localparam SHIFT = (path % 2 == 0) ? 3 : 4;
            localparam ROUNDED = 15 - SHIFT;
            localparam OFFSET = (path / 2) * 23 + (path % 2) * 12;

            // Each stage forms b(n - D) + a and b(n - D) - a. The branches are kept
            // with the signs that make this hold at every stage, so b6 and a7 are
            // true values and the last b is negated, which the magnitude ignores.

            // stages 1 and 2
            wire [9:0]  earlier = earlier_x[10 * path + 9:10 * path];
            wire [9:0]  current = current_x[10 * path + 9:10 * path];
            wire [9:0]  a1 = earlier - current;
            wire [9:0]  b1 = earlier + current;
            reg  [39:0] b1_line;
            wire [9:0]  b1_delayed = b1_line[39:30];
            wire [10:0] b1_wide = {b1_delayed[9], b1_delayed};
            wire [10:0] a1_wide = {a1[9], a1};
            wire [10:0] b2 = b1_wide - a1_wide;
            reg  [10:0] a2;

            always @(posedge clk) begin
                b1_line <= {~b1_line[29:0], ~b1};
                a2 <= b1_wide + a1_wide;
            end

            // stages 3 and 4
            reg  [21:0] b2_line;
            wire [10:0] b2_delayed = b2_line[21:11];
            wire [11:0] b2_wide = {b2_delayed[10], b2_delayed};
            wire [11:0] a2_wide = {a2[10], a2};
            wire [11:0] b3 = b2_wide - a2_wide;
            wire [11:0] a3 = b2_wide + a2_wide;
            reg  [23:0] b3_line;
            wire [11:0] b3_delayed = b3_line[23:12];
            wire [12:0] b3_wide = {b3_delayed[11], b3_delayed};
            wire [12:0] a3_wide = {a3[11], a3};
            wire [12:0] b4 = b3_wide - a3_wide;
            reg  [12:0] a4;

            always @(posedge clk) begin
                b2_line <= {~b2_line[10:0], ~b2};
                b3_line <= {~b3_line[11:0], ~b3};
                a4 <= b3_wide + a3_wide;
            end

            // stages 5 and 6
            reg  [116:0] b4_line;
            wire [12:0]  b4_delayed = b4_line[116:104];
            wire [13:0]  b4_wide = {b4_delayed[12], b4_delayed};
            wire [13:0]  a4_wide = {a4[12], a4};
            wire [13:0]  b5 = b4_wide + a4_wide;
            wire [13:0]  a5 = b4_wide - a4_wide;
            reg  [223:0] b5_line;
            wire [13:0]  b5_delayed = b5_line[223:210];
            wire [14:0]  b5_wide = {b5_delayed[13], b5_delayed};
            wire [14:0]  a5_wide = {a5[13], a5};
            wire [14:0]  round_bias = 15'd1 << (SHIFT - 1);
            wire [ROUNDED - 1:0] b6_round;
            wire [SHIFT - 1:0]   fraction_unused;
            reg  [ROUNDED - 1:0] b6_inverted;
            reg  [14:0]  a6;

            assign {b6_round, fraction_unused} = b5_wide - a5_wide + round_bias;

            always @(posedge clk) begin
                b4_line <= {~b4_line[103:0], b4};
                b5_line <= {~b5_line[209:0], ~b5};
                b6_inverted <= ~b6_round;
                a6 <= b5_wide + a5_wide;
            end

            // the file gives b6 of 32 beats before in the cycle that writes this beat's b6
            assign delay_wdata[OFFSET + ROUNDED - 1:OFFSET] = ~b6_inverted;

            wire [ROUNDED - 1:0] b6_stored = delay_rdata[OFFSET + ROUNDED - 1:OFFSET];
            wire [15:0] b6_delayed = {b6_stored[ROUNDED - 1], b6_stored, {SHIFT{1'b0}}};
            wire [15:0] a6_wide = {a6[14], a6};

            // stage 7
            reg  [15:0] a7_inverted;
            reg  [15:0] b7;

            always @(posedge clk) begin
                a7_inverted <= ~(b6_delayed + a6_wide);
                b7 <= b6_delayed - a6_wide;
            end

            // Ga held beside the magnitude
            reg  [15:0] a7_held;
            reg  [15:0] a7_out_inverted;

            always @(posedge clk) begin
                a7_held <= ~a7_inverted;
                a7_out_inverted <= ~a7_held;
            end

            assign gb_abs[16 * path + 15:16 * path] = b7[15] ? -b7 : b7;
            assign ga_word[16 * path + 15:16 * path] = ~a7_out_inverted;
        end
    endgenerate

    // Gb magnitudes of the even and odd sample, ordered a cycle ahead of the sum
    wire [31:0] gb_magnitude;

    generate
        for (path = 0; path < 2; path = path + 1) begin : magnitude
            wire [15:0] real_abs = gb_abs[32 * path + 15:32 * path];
            wire [15:0] imag_abs = gb_abs[32 * path + 31:32 * path + 16];
            wire        real_larger = real_abs >= imag_abs;
            reg  [15:0] larger;
            reg  [15:0] smaller;
            reg  [15:0] value_inverted;

            always @(posedge clk) begin
                larger <= real_larger ? real_abs : imag_abs;
                smaller <= real_larger ? imag_abs : real_abs;
                value_inverted <= ~(larger + (smaller >> 2) + (smaller >> 3));
            end

            assign gb_magnitude[16 * path + 15:16 * path] = ~value_inverted;
        end
    endgenerate

    // input level, means of |I| + |Q| over about 16 and 64 beats, restarted by a gap, and the slow
    // mean held at the end of each segment counted from the restart
    function [7:0] magnitude_of;
        input [7:0] value;
        begin
            magnitude_of = value[7] ? -value : value;
        end
    endfunction

    reg  [9:0]  level_beat;
    reg         level_on;
    reg         level_last;
    reg         level_last_sum;
    reg  [13:0] level_fast;
    reg  [15:0] level_slow;
    reg  [15:0] level_held;
    reg         level_rising;
    reg  [2:0]  level_rise_stage;

    wire [8:0]  level_even = {1'b0, magnitude_of(in_data[7:0])} + {1'b0, magnitude_of(in_data[15:8])};
    wire [8:0]  level_odd = {1'b0, magnitude_of(in_data[23:16])} + {1'b0, magnitude_of(in_data[31:24])};
    wire [16:0] level_fast_eight = {level_fast, 3'b000};
    wire [17:0] level_fast_sixteen = {level_fast, 4'b0000};
    wire [16:0] level_held_three = {level_held, 1'b0} + {1'b0, level_held};
    wire [17:0] level_held_five = {level_held, 2'b00} + {2'b00, level_held};

    always @(posedge clk) begin
        level_beat <= {1'b0, level_even} + {1'b0, level_odd};
        level_last <= lag_pair == 6'd63;
        level_last_sum <= level_last;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            level_on <= 1'b0;
        end else begin
            level_on <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || !level_on) begin
            level_fast <= 14'd0;
            level_slow <= 16'd0;
        end else begin
            level_fast <= level_fast - {4'd0, level_fast[13:4]} + {4'd0, level_beat};
            level_slow <= level_slow - {6'd0, level_slow[15:6]} + {6'd0, level_beat};
        end
    end

    // The flag of a beat is formed two cycles after it enters and waits here for its word.
    always @(posedge clk) begin
        if (!rst_n) begin
            level_rising <= 1'b0;
        end else if (level_rising) begin
            level_rising <= level_fast_sixteen >= level_held_five;
        end else begin
            level_rising <= level_fast_eight >= level_held_three;
        end
    end

    // The mean of a segment's last beat is in level_slow two cycles after that beat.
    always @(posedge clk) begin
        if (!rst_n || !level_on) begin
            level_held <= 16'd0;
        end else if (level_last_sum) begin
            level_held <= level_slow;
        end
    end

    always @(posedge clk) begin
        level_rise_stage <= {level_rise_stage[1:0], level_rising};
    end

    // Valid words run without a break from their restart word, so the lag pair
    // of the output word is counted from it.
    reg [5:0] word_lag_pair;

    always @(posedge clk) begin
        if (restart_stage[4])
            word_lag_pair <= 6'd0;
        else if (valid_stage[4])
            word_lag_pair <= word_lag_pair + 6'd1;
    end

    assign out_valid = valid_stage[5];
    assign out_word = {1'b0, restart_stage[5], level_rise_stage[2], word_lag_pair, gb_magnitude, ga_word};

endmodule
