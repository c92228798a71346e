// Segment accumulator of one lane.
// Each accepted correlator word writes its two Ga values into the history files and
// adds their magnitudes into the leaky sums of its lag pair. The sum word is read as
// the correlator word arrives, leaked and added two cycles later, and written back
// with the output beat, which also carries both magnitudes. A lane starts at a restart
// word, or with run at the first word with lag pair 0 after a stop or a reset, and the
// first segment overwrites every sum.
module segment_accumulator (
    input          clk,
    input          rst_n,
    input          stop,
    input          run,
    input          in_valid,
    input  [104:0] in_word,
    input  [3:0]   leak_shift,
    input          hist_even_ren,
    input  [6:0]   hist_even_raddr,
    output [63:0]  hist_even_rdata,
    input          hist_odd_ren,
    input  [6:0]   hist_odd_raddr,
    output [63:0]  hist_odd_rdata,
    output         out_valid,
    output         out_start,
    output [5:0]   out_pair,
    output [31:0]  out_sum_even,
    output [31:0]  out_sum_odd,
    output [15:0]  out_gb_even,
    output [15:0]  out_gb_odd,
    output         out_rise,
    output [15:0]  out_mag_even,
    output [15:0]  out_mag_odd,
    output [1:0]   out_slot,
    output [15:0]  out_time,
    output         history_full,
    output         overflow_event
);

    // word fields
    wire [15:0] even_i = in_word[15:0];
    wire [15:0] even_q = in_word[31:16];
    wire [15:0] odd_i = in_word[47:32];
    wire [15:0] odd_q = in_word[63:48];
    wire [5:0]  word_pair = in_word[101:96];
    wire        word_rise = in_word[102];
    wire        word_restart = in_word[103];
    wire        word_overflow = in_word[104];

    // lane start and segment count
    reg       running;
    reg [8:0] segment;
    reg       full;

    wire pair_first = (word_pair == 6'd0);
    wire pair_last = (word_pair == 6'd63);
    wire lane_start = in_valid & ~stop & pair_first & (word_restart | (run & ~running));
    wire accept = lane_start | (in_valid & ~stop & running & ~word_restart);

    wire [8:0] next_segment = pair_first ? segment + 9'd1 : segment;
    wire [8:0] beat_segment = lane_start ? 9'd0 : next_segment;
    // Lag pairs follow each other without a hole after a start, because a gap or a dropped
    // word restarts the lane, so the first segment is exactly the first visit of every pair.
    wire       beat_first = lane_start | (~full & (beat_segment == 9'd0));
    wire       beat_full = ~lane_start & (full | (pair_last & (beat_segment[1:0] == 2'd3)));

    always @(posedge clk) begin
        if (!rst_n || stop) begin
            running <= 1'b0;
        end else if (lane_start) begin
            running <= 1'b1;
        end else if (in_valid && word_restart) begin
            running <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            segment <= 9'd0;
            full <= 1'b0;
        end else if (accept) begin
            segment <= beat_segment;
            full <= beat_full;
        end
    end

    // history write as the word arrives
    wire [63:0] slot_mask = beat_segment[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    regfile_128x64 u_history_even (
        .clk   (clk),
        .wen   (accept),
        .waddr ({beat_segment[1], word_pair}),
        .wdata ({in_word[31:0], in_word[31:0]}),
        .wmask (slot_mask),
        .ren   (hist_even_ren),
        .raddr (hist_even_raddr),
        .rdata (hist_even_rdata)
    );

    regfile_128x64 u_history_odd (
        .clk   (clk),
        .wen   (accept),
        .waddr ({beat_segment[1], word_pair}),
        .wdata ({in_word[63:32], in_word[63:32]}),
        .wmask (slot_mask),
        .ren   (hist_odd_ren),
        .raddr (hist_odd_raddr),
        .rdata (hist_odd_rdata)
    );

    // No read of a history word in the cycle that writes it (review finding R4)
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(accept && hist_even_ren && hist_even_raddr == {beat_segment[1], word_pair}));
            assert (!(accept && hist_odd_ren && hist_odd_raddr == {beat_segment[1], word_pair}));
        end
    end

    // absolute values and their order
    wire [15:0] abs_even_i = even_i[15] ? 16'd0 - even_i : even_i;
    wire [15:0] abs_even_q = even_q[15] ? 16'd0 - even_q : even_q;
    wire [15:0] abs_odd_i = odd_i[15] ? 16'd0 - odd_i : odd_i;
    wire [15:0] abs_odd_q = odd_q[15] ? 16'd0 - odd_q : odd_q;
    wire        even_i_larger = abs_even_i >= abs_even_q;
    wire        odd_i_larger = abs_odd_i >= abs_odd_q;

    // stage 1 read and magnitude parts
    // The smaller part is kept divided by 4, the only form the magnitude uses.
    reg        valid_1;
    reg        start_1;
    reg        first_1;
    reg        full_1;
    reg [5:0]  pair_1;
    reg [8:0]  segment_1;
    reg [15:0] larger_even_1;
    reg [13:0] smaller_even_1;
    reg [15:0] larger_odd_1;
    reg [13:0] smaller_odd_1;
    reg [15:0] gb_even_1;
    reg [15:0] gb_odd_1;
    reg        rise_1;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            start_1 <= 1'b0;
            first_1 <= 1'b0;
            full_1 <= 1'b0;
        end else begin
            valid_1 <= accept;
            start_1 <= lane_start;
            first_1 <= beat_first;
            full_1 <= beat_full;
        end
    end

    always @(posedge clk) begin
        pair_1 <= word_pair;
        segment_1 <= beat_segment;
        larger_even_1 <= even_i_larger ? abs_even_i : abs_even_q;
        smaller_even_1 <= even_i_larger ? abs_even_q[15:2] : abs_even_i[15:2];
        larger_odd_1 <= odd_i_larger ? abs_odd_i : abs_odd_q;
        smaller_odd_1 <= odd_i_larger ? abs_odd_q[15:2] : abs_odd_i[15:2];
        gb_even_1 <= in_word[79:64];
        gb_odd_1 <= in_word[95:80];
        rise_1 <= word_rise;
    end

    wire [63:0] sum_read;

    regfile_64x64 u_sums (
        .clk   (clk),
        .wen   (out_valid),
        .waddr (out_pair),
        .wdata ({out_sum_odd, out_sum_even}),
        .wmask ({64{1'b1}}),
        .ren   (accept),
        .raddr (word_pair),
        .rdata (sum_read)
    );

    // stage 2 leak terms and magnitudes
    reg        valid_2;
    reg        start_2;
    reg        first_2;
    reg        full_2;
    reg [5:0]  pair_2;
    reg [8:0]  segment_2;
    reg [31:0] old_even_2;
    reg [31:0] old_odd_2;
    reg [31:0] leak_even_2;
    reg [31:0] leak_odd_2;
    reg [15:0] mag_even_2;
    reg [15:0] mag_odd_2;
    reg [15:0] gb_even_2;
    reg [15:0] gb_odd_2;
    reg        rise_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            start_2 <= 1'b0;
            first_2 <= 1'b0;
            full_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1 & ~stop;
            start_2 <= start_1;
            first_2 <= first_1;
            full_2 <= full_1;
        end
    end

    always @(posedge clk) begin
        pair_2 <= pair_1;
        segment_2 <= segment_1;
        old_even_2 <= sum_read[31:0];
        old_odd_2 <= sum_read[63:32];
        leak_even_2 <= sum_read[31:0] >> leak_shift;
        leak_odd_2 <= sum_read[63:32] >> leak_shift;
        mag_even_2 <= larger_even_1 + {2'd0, smaller_even_1} + {3'd0, smaller_even_1[13:1]};
        mag_odd_2 <= larger_odd_1 + {2'd0, smaller_odd_1} + {3'd0, smaller_odd_1[13:1]};
        gb_even_2 <= gb_even_1;
        gb_odd_2 <= gb_odd_1;
        rise_2 <= rise_1;
    end

    // stage 3 new sums, written back from the output registers
    wire [31:0] new_even = first_2 ? {16'd0, mag_even_2} : old_even_2 - leak_even_2 + {16'd0, mag_even_2};
    wire [31:0] new_odd = first_2 ? {16'd0, mag_odd_2} : old_odd_2 - leak_odd_2 + {16'd0, mag_odd_2};

    reg        valid_3;
    reg        start_3;
    reg        full_3;
    reg [5:0]  pair_3;
    reg [8:0]  segment_3;
    reg [31:0] sum_even_3;
    reg [31:0] sum_odd_3;
    reg [15:0] gb_even_3;
    reg [15:0] gb_odd_3;
    reg        rise_3;
    reg [15:0] mag_even_3;
    reg [15:0] mag_odd_3;
    reg        overflow_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
            start_3 <= 1'b0;
            full_3 <= 1'b0;
            overflow_seen <= 1'b0;
        end else begin
            valid_3 <= valid_2 & ~stop;
            start_3 <= start_2;
            full_3 <= full_2;
            overflow_seen <= in_valid & word_overflow;
        end
    end

    always @(posedge clk) begin
        pair_3 <= pair_2;
        segment_3 <= segment_2;
        sum_even_3 <= new_even;
        sum_odd_3 <= new_odd;
        gb_even_3 <= gb_even_2;
        gb_odd_3 <= gb_odd_2;
        rise_3 <= rise_2;
        mag_even_3 <= mag_even_2;
        mag_odd_3 <= mag_odd_2;
    end

    assign out_valid = valid_3;
    assign out_start = valid_3 & start_3;
    assign out_pair = pair_3;
    assign out_sum_even = sum_even_3;
    assign out_sum_odd = sum_odd_3;
    assign out_gb_even = gb_even_3;
    assign out_rise = rise_3;
    assign out_gb_odd = gb_odd_3;
    assign out_mag_even = mag_even_3;
    assign out_mag_odd = mag_odd_3;
    assign out_slot = segment_3[1:0];
    assign out_time = {segment_3, pair_3, 1'b0};
    assign history_full = full_3;
    assign overflow_event = overflow_seen;

endmodule
