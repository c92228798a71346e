// Kept estimator passes of one lane and the pass selection.
//
// Each stream keeps its last four completed passes, newest first, with their
// tags. On select, every stream takes its newest pass whose tag is at most the
// select time (modulo 2^16), and the taken passes are added into the lane sums,
// which are given two cycles after the select pulse. Each stream's entries
// shift on a clock of their own, gated by the stream's write.

module pass_store #(
  parameter WINDOW = 16
) (
  input clk,
  input test_enable,
  input rst_n,
  input clear,
  input write,
  input write_stream,
  input [15:0] write_tag,
  input [2 * ($clog2(3 * WINDOW * 522242 + 1) + $clog2(2 * WINDOW * 522242 + 1) + $clog2(WINDOW * 522242 + 1)) + 5:0] write_sums,
  input select,
  input [15:0] select_time,
  output kept,
  output reg sums_valid,
  output reg [1:0] streams_used,
  output reg [191:0] sums
);

  // pass sum widths as in the estimator lane
  localparam PRODUCT_LIMIT = 522242;
  localparam SUM1_BITS = $clog2(3 * WINDOW * PRODUCT_LIMIT + 1) + 1;
  localparam SUM2_BITS = $clog2(2 * WINDOW * PRODUCT_LIMIT + 1) + 1;
  localparam SUM3_BITS = $clog2(WINDOW * PRODUCT_LIMIT + 1) + 1;
  localparam SUMS_BITS = 2 * (SUM1_BITS + SUM2_BITS + SUM3_BITS);

  // entry e of stream s at index 4 * s + e, entry 0 newest
  reg [7:0] entry_valid;
  wire [15:0] entry_tag [0:7];
  wire [SUMS_BITS-1:0] entry_sums [0:7];

  reg [7:0] taken;
  reg taken_valid;

  wire [7:0] eligible;
  wire [7:0] newest_eligible;
  wire [SUMS_BITS-1:0] taken_sums [0:1];

  genvar i;

  // The entries need no enable multiplexer, because their clock runs only
  // in the cycles that write their stream. That saves a multiplexer on each
  // of the 1,280 bits.
  wire [1:0] stream_clk;

  clock_gate_scan u_gate0 (
    .clk(clk),
    .enable(write && !write_stream),
    .test_enable(test_enable),
    .gated_clk(stream_clk[0])
  );

  clock_gate_scan u_gate1 (
    .clk(clk),
    .enable(write && write_stream),
    .test_enable(test_enable),
    .gated_clk(stream_clk[1])
  );

  // kept passes, shifted in at entry 0 of the written stream
  generate
    for (i = 0; i < 8; i = i + 1) begin : entry
      wire shift = write && write_stream == (i >= 4);
      wire valid_in;
      wire [15:0] tag_in;
      wire [SUMS_BITS-1:0] sums_in;

      if (i % 4 == 0) begin : head
        assign valid_in = 1'b1;
        assign tag_in = write_tag;
        assign sums_in = write_sums;
      end else begin : body
        assign valid_in = entry_valid[i - 1];
        assign tag_in = entry_tag[i - 1];
        assign sums_in = entry_sums[i - 1];
      end

      always @(posedge clk) begin
        if (!rst_n || clear) begin
          entry_valid[i] <= 1'b0;
        end else if (shift) begin
          entry_valid[i] <= valid_in;
        end
      end

      reg [15:0] kept_tag;
      reg [SUMS_BITS-1:0] kept_sums;

      always @(posedge stream_clk[i / 4]) begin
        kept_tag <= tag_in;
        kept_sums <= sums_in;
      end

      assign entry_tag[i] = kept_tag;
      assign entry_sums[i] = kept_sums;
    end
  endgenerate

  // tag at most the select time
  generate
    for (i = 0; i < 8; i = i + 1) begin : compare
      wire [15:0] age = select_time - entry_tag[i];
      assign eligible[i] = entry_valid[i] & (age < 16'h8000);
    end
  endgenerate

  // newest eligible entry of each stream
  generate
    for (i = 0; i < 2; i = i + 1) begin : pick
      assign newest_eligible[4 * i] = eligible[4 * i];
      assign newest_eligible[4 * i + 1] = eligible[4 * i + 1] & ~eligible[4 * i];
      assign newest_eligible[4 * i + 2] = eligible[4 * i + 2] & ~|eligible[4 * i + 1 -: 2];
      assign newest_eligible[4 * i + 3] = eligible[4 * i + 3] & ~|eligible[4 * i + 2 -: 3];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      taken <= 8'd0;
      taken_valid <= 1'b0;
    end else begin
      taken <= select ? newest_eligible : 8'd0;
      taken_valid <= select;
    end
  end

  assign kept = |entry_valid;

  // taken sums
  generate
    for (i = 0; i < 2; i = i + 1) begin : choose
      assign taken_sums[i] = ({SUMS_BITS{taken[4 * i]}} & entry_sums[4 * i])
                           | ({SUMS_BITS{taken[4 * i + 1]}} & entry_sums[4 * i + 1])
                           | ({SUMS_BITS{taken[4 * i + 2]}} & entry_sums[4 * i + 2])
                           | ({SUMS_BITS{taken[4 * i + 3]}} & entry_sums[4 * i + 3]);
    end
  endgenerate

  // lane sums, zero outside the cycle of sums_valid
  always @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      streams_used <= 2'b00;
    end else begin
      sums_valid <= taken_valid;
      streams_used <= {|taken[7:4], |taken[3:0]};
    end
  end

  generate
    for (i = 0; i < 6; i = i + 1) begin : add
      localparam BITS = (i < 2) ? SUM1_BITS : ((i < 4) ? SUM2_BITS : SUM3_BITS);
      localparam OFFSET = (i < 2) ? i * SUM1_BITS : ((i < 4) ? 2 * SUM1_BITS + (i - 2) * SUM2_BITS
                                                           : SUMS_BITS - (6 - i) * SUM3_BITS);
      wire signed [BITS-1:0] stream0 = taken_sums[0][OFFSET +: BITS];
      wire signed [BITS-1:0] stream1 = taken_sums[1][OFFSET +: BITS];
      wire signed [31:0] wide0 = {{(32 - BITS){stream0[BITS-1]}}, stream0};
      wire signed [31:0] wide1 = {{(32 - BITS){stream1[BITS-1]}}, stream1};
      always @(posedge clk) begin
        sums[32 * i +: 32] <= wide0 + wide1;
      end
    end
  endgenerate

endmodule
