// Conjugate product newer * conj(older) of two 10-bit complex operands.
//
// The operands are registered, and the next cycle forms the radix-4 Booth
// partial products of both real products of each part and compresses them to a
// sum and a carry vector, which are registered. The final addition is left to
// the adder that sums all multipliers. Every row is kept non-negative by
// inverting its sign bit, so each pair of vectors adds up to the part plus the
// constant 698368 (twice the sum of 2^(10+2i) for i = 0..4) and never wraps at
// 21 bits.

module complex_multiplier (
  input clk,
  input [19:0] newer,
  input [19:0] older,
  output reg [20:0] real_sum,
  output reg [20:0] real_carry,
  output reg [20:0] imag_sum,
  output reg [20:0] imag_carry
);

  // Booth digit i of a multiplier, negated when negate is 1
  function automatic [2:0] booth_digit;
    input [9:0] multiplier;
    input integer index;
    input negate;
    reg high;
    reg middle;
    reg low;
    begin
      high = multiplier[2 * index + 1];
      middle = multiplier[2 * index];
      low = (index == 0) ? 1'b0 : multiplier[2 * index - 1];
      booth_digit[0] = middle ^ low;
      booth_digit[1] = (high & !middle & !low) | (!high & middle & low);
      booth_digit[2] = high ^ negate;
    end
  endfunction

  // row of digit i: digit * multiplicand with its sign bit inverted, at 4^i,
  // and the +1 of the negated digit i - 1 in the free bit at 4^(i-1)
  function automatic [20:0] booth_row;
    input [9:0] multiplicand;
    input [9:0] multiplier;
    input integer index;
    input negate;
    reg [2:0] digit;
    reg [10:0] multiple;
    reg [10:0] row;
    begin
      digit = booth_digit(multiplier, index, negate);
      multiple = digit[0] ? {multiplicand[9], multiplicand} : (digit[1] ? {multiplicand, 1'b0} : 11'd0);
      row = multiple ^ {11{digit[2]}};
      booth_row = {10'd0, !row[10], row[9:0]} << (2 * index);
      if (index > 0) begin
        booth_row[2 * index - 2] = multiplier[2 * index - 1] ^ negate;
      end
    end
  endfunction

  // three rows to a sum and a carry vector; the carry out of bit 20 is always 0
  function automatic [41:0] compress;
    input [20:0] first;
    input [20:0] second;
    input [20:0] third;
    begin
      compress[20:0] = first ^ second ^ third;
      compress[41:21] = {(first[19:0] & second[19:0]) | (first[19:0] & third[19:0]) | (second[19:0] & third[19:0]), 1'b0};
    end
  endfunction

  reg [9:0] newer_real;
  reg [9:0] newer_imag;
  reg [9:0] older_real;
  reg [9:0] older_imag;

  // operand register
  always @(posedge clk) begin
    newer_real <= newer[9:0];
    newer_imag <= newer[19:10];
    older_real <= older[9:0];
    older_imag <= older[19:10];
  end

  // partial products: real = nr*or + ni*oi, imag = ni*or - nr*oi
  wire [20:0] real_row [0:10];
  wire [20:0] imag_row [0:10];

  genvar i;

  generate
    for (i = 0; i < 5; i = i + 1) begin : digit
      assign real_row[i] = booth_row(newer_real, older_real, i, 1'b0);
      assign real_row[i + 5] = booth_row(newer_imag, older_imag, i, 1'b0);
      assign imag_row[i] = booth_row(newer_imag, older_real, i, 1'b0);
      assign imag_row[i + 5] = booth_row(newer_real, older_imag, i, 1'b1);
    end
  endgenerate

  // +1 of both negated top digits at 2^8
  assign real_row[10] = {11'd0, older_real[9] & older_imag[9], older_real[9] ^ older_imag[9], 8'd0};
  assign imag_row[10] = {11'd0, older_real[9] & !older_imag[9], older_real[9] ^ !older_imag[9], 8'd0};

  // eleven rows to two
  wire [41:0] real_level1 [0:2];
  wire [41:0] real_level2 [0:1];
  wire [41:0] real_level3 [0:1];
  wire [41:0] real_level4;
  wire [41:0] real_level5;
  wire [41:0] imag_level1 [0:2];
  wire [41:0] imag_level2 [0:1];
  wire [41:0] imag_level3 [0:1];
  wire [41:0] imag_level4;
  wire [41:0] imag_level5;

  generate
    for (i = 0; i < 3; i = i + 1) begin : level1
      assign real_level1[i] = compress(real_row[3 * i], real_row[3 * i + 1], real_row[3 * i + 2]);
      assign imag_level1[i] = compress(imag_row[3 * i], imag_row[3 * i + 1], imag_row[3 * i + 2]);
    end
  endgenerate

  assign real_level2[0] = compress(real_level1[0][20:0], real_level1[0][41:21], real_level1[1][20:0]);
  assign real_level2[1] = compress(real_level1[1][41:21], real_level1[2][20:0], real_level1[2][41:21]);
  assign real_level3[0] = compress(real_level2[0][20:0], real_level2[0][41:21], real_level2[1][20:0]);
  assign real_level3[1] = compress(real_level2[1][41:21], real_row[9], real_row[10]);
  assign real_level4 = compress(real_level3[0][20:0], real_level3[0][41:21], real_level3[1][20:0]);
  assign real_level5 = compress(real_level4[20:0], real_level4[41:21], real_level3[1][41:21]);

  assign imag_level2[0] = compress(imag_level1[0][20:0], imag_level1[0][41:21], imag_level1[1][20:0]);
  assign imag_level2[1] = compress(imag_level1[1][41:21], imag_level1[2][20:0], imag_level1[2][41:21]);
  assign imag_level3[0] = compress(imag_level2[0][20:0], imag_level2[0][41:21], imag_level2[1][20:0]);
  assign imag_level3[1] = compress(imag_level2[1][41:21], imag_row[9], imag_row[10]);
  assign imag_level4 = compress(imag_level3[0][20:0], imag_level3[0][41:21], imag_level3[1][20:0]);
  assign imag_level5 = compress(imag_level4[20:0], imag_level4[41:21], imag_level3[1][41:21]);

  always @(posedge clk) begin
    real_sum <= real_level5[20:0];
    real_carry <= real_level5[41:21];
    imag_sum <= imag_level5[20:0];
    imag_carry <= imag_level5[41:21];
  end

endmodule
