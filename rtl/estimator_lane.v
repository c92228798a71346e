// Conjugate products of one lane over each stream's window, and the kept passes.
//
// A pass reads the four stored segments of every window lag from the two
// history files, rounds them to 10-bit operands and forms the six conjugate
// products of each lag on WINDOW / 4 complex multipliers, six products per lag
// and four lags per multiplier. Multipliers start their lags two cycles apart,
// so that each history file feeds up to three of them, and the product order
// of each multiplier is chosen so that all products of one cycle belong to the
// same separation and can be added into one set of pass sums.

module estimator_lane #(
  parameter WINDOW = 16
) (
  input clk,
  input test_enable,
  input rst_n,
  input stop,
  input cancel,
  input drop,
  input [1:0] pass_start,
  input [15:0] pass_tag0,
  input [15:0] pass_tag1,
  input [1:0] pass_slot0,
  input [1:0] pass_slot1,
  input [6:0] window_start0,
  input [6:0] window_start1,
  input [3:0] operand_shift,
  output hist_even_ren,
  output [6:0] hist_even_raddr,
  input [63:0] hist_even_rdata,
  output hist_odd_ren,
  output [6:0] hist_odd_raddr,
  input [63:0] hist_odd_rdata,
  input freeze,
  input select,
  input [15:0] select_time,
  output kept,
  output sums_valid,
  output [1:0] streams_used,
  output [191:0] sums
);

  localparam MULTIPLIERS = WINDOW / 4;
  localparam LAST_GROUP = (MULTIPLIERS - 1) / 2;
  localparam PAIRED_GROUPS = MULTIPLIERS / 2;
  localparam SHARED = MULTIPLIERS % 2;
  localparam PASS_CYCLES = 24 + 2 * LAST_GROUP;
  localparam LAST_COUNT = PASS_CYCLES - 1;
  localparam LAST_PHASE = LAST_COUNT / 6;
  localparam LAST_PHASE_STEP = LAST_COUNT % 6;
  localparam LAST_WHOLE_START = 128 - WINDOW;

  // widths that hold every sum exactly, from the largest product 2 * 511 * 511
  localparam PRODUCT_LIMIT = 522242;
  localparam TOTAL_BITS = $clog2(MULTIPLIERS * PRODUCT_LIMIT + 1) + 2;
  localparam [31:0] OFFSET_TOTAL = -(MULTIPLIERS * 698368);
  localparam SUM1_BITS = $clog2(3 * WINDOW * PRODUCT_LIMIT + 1) + 1;
  localparam SUM2_BITS = $clog2(2 * WINDOW * PRODUCT_LIMIT + 1) + 1;
  localparam SUM3_BITS = $clog2(WINDOW * PRODUCT_LIMIT + 1) + 1;
  localparam SUMS_BITS = 2 * (SUM1_BITS + SUM2_BITS + SUM3_BITS);

  wire abort = stop | cancel | freeze;

  // operand rounding to 10 bits, with the rounding bit of the shift
  function automatic [9:0] round_operand;
    input [15:0] value;
    input [3:0] shift;
    reg [16:0] scaled;
    reg [15:0] rounded;
    begin
      scaled = $signed({value, 1'b0}) >>> shift;
      rounded = scaled[16:1] + {15'd0, scaled[0]};
      if (!rounded[15] && rounded > 16'd511) begin
        round_operand = 10'd511;
      end else if (rounded[15] && rounded < 16'hfe01) begin
        round_operand = 10'h201;
      end else begin
        round_operand = rounded[9:0];
      end
    end
  endfunction

  // product of a multiplier at each position, by its start group, so that all
  // groups form products of the same separation in the same cycle
  function automatic [2:0] product_order;
    input [1:0] group;
    input [2:0] position;
    begin
      case (position)
        3'd0: product_order = 3'd0;
        3'd1: product_order = (group == 2'd2) ? 3'd5 : 3'd3;
        3'd2: product_order = 3'd1;
        3'd3: product_order = (group == 2'd0) ? 3'd4 : ((group == 2'd1) ? 3'd5 : 3'd3);
        3'd4: product_order = 3'd2;
        default: product_order = (group == 2'd0) ? 3'd5 : 3'd4;
      endcase
    end
  endfunction

  // Operands of each product as {older, newer}, one-hot over
  // {second_high, second_low, first_high, first_low}. The first word read of a
  // lag holds segments one apart: with an odd newest slot the words hold the
  // ages (3, 2) and (1, 0), with an even one (2, 1) and (0, 3), age 0 newest.
  // Products 0 to 2 are one segment apart, 3 and 4 two, and 5 three.
  function automatic [7:0] operand_select;
    input [2:0] product;
    input odd_newest;
    begin
      case (product)
        3'd0: operand_select = 8'b0001_0010;
        3'd1: operand_select = 8'b0010_0100;
        3'd2: operand_select = odd_newest ? 8'b0100_1000 : 8'b1000_0001;
        3'd3: operand_select = 8'b0001_0100;
        3'd4: operand_select = odd_newest ? 8'b0010_1000 : 8'b1000_0010;
        default: operand_select = odd_newest ? 8'b0001_1000 : 8'b1000_0100;
      endcase
    end
  endfunction

  // pass queue
  reg [1:0] pending;
  reg [15:0] pending_tag0;
  reg [15:0] pending_tag1;
  reg [1:0] pending_slot0;
  reg [1:0] pending_slot1;
  reg [3:0] pending_shift0;
  reg [3:0] pending_shift1;

  reg busy;
  reg [2:0] phase;
  reg [2:0] phase_step;
  reg run_stream;
  reg [15:0] run_tag;
  reg [1:0] run_slot;
  reg run_wraps;

  wire last_step = busy && phase == LAST_PHASE[2:0] && phase_step == LAST_PHASE_STEP[2:0];
  wire launch = |pending && (!busy || last_step);
  wire launch_stream = (&pending) ? !run_stream : pending[1];
  wire [6:0] launch_window = launch_stream ? window_start1 : window_start0;
  wire launch_wraps = launch_window > LAST_WHOLE_START[6:0];
  wire [6:0] launch_pair_even = {1'b0, launch_window[6:1]} + {6'd0, launch_window[0]};
  wire [6:0] launch_pair_odd = {1'b0, launch_window[6:1]};

  always @(posedge clk) begin
    if (!rst_n || abort) begin
      pending <= 2'b00;
    end else begin
      pending[0] <= pass_start[0] || (pending[0] && !(launch && !launch_stream));
      pending[1] <= pass_start[1] || (pending[1] && !(launch && launch_stream));
    end
  end

  always @(posedge clk) begin
    if (pass_start[0]) begin
      pending_tag0 <= pass_tag0;
      pending_slot0 <= pass_slot0;
      pending_shift0 <= operand_shift;
    end
    if (pass_start[1]) begin
      pending_tag1 <= pass_tag1;
      pending_slot1 <= pass_slot1;
      pending_shift1 <= operand_shift;
    end
  end

  // read schedule: six-cycle phases, two read cycles per group
  // Hazard: a pass queued behind the other stream's pass reads its last lag up
  // to 2 * PASS_CYCLES - 2 cycles after its pass_start, and the next segment's
  // write can reach that lag 63 beats after the write of the window's last lag.
  // At one beat per cycle, pass_start must therefore follow that write by at
  // most 64 - 2 * PASS_CYCLES cycles (8 at WINDOW 20 and 24, 12 at 12 and 16).
  always @(posedge clk) begin
    if (!rst_n || abort) begin
      busy <= 1'b0;
      phase <= 3'd0;
      phase_step <= 3'd0;
      run_stream <= 1'b1;
    end else if (launch) begin
      busy <= 1'b1;
      phase <= 3'd0;
      phase_step <= 3'd0;
      run_stream <= launch_stream;
    end else if (busy) begin
      busy <= !last_step;
      if (phase_step == 3'd5) begin
        phase <= phase + 3'd1;
        phase_step <= 3'd0;
      end else begin
        phase_step <= phase_step + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (launch) begin
      run_tag <= launch_stream ? pending_tag1 : pending_tag0;
      run_slot <= launch_stream ? pending_slot1 : pending_slot0;
      run_wraps <= launch_wraps;
    end
  end

  wire [1:0] read_group = phase_step[2:1];
  wire read_word = phase_step[0];

  wire [1:0] read_valid;
  wire [6:0] read_address [0:1];
  wire [1:0] read_parity;

  reg [1:0] read_enable;
  reg [6:0] read_address_reg [0:1];
  reg [1:0] address_valid;
  reg [1:0] address_parity;
  reg [1:0] address_group;
  reg address_word;
  reg [1:0] data_valid;
  reg [1:0] data_parity;
  reg [1:0] data_group;
  reg data_word;
  reg address_stream;
  reg data_stream;

  // Each pass rounds with the shift taken at its start. The shift stays in the stream's pending
  // register while the pass runs, because that stream's next pass starts a segment later.
  wire [3:0] data_shift = data_stream ? pending_shift1 : pending_shift0;

  wire [39:0] rounded [0:1];

  genvar f;
  genvar k;

  generate
    for (f = 0; f < 2; f = f + 1) begin : file
      reg [5:0] pair;
      reg wrapped;

      wire [63:0] read_data = (f == 0) ? hist_even_rdata : hist_odd_rdata;
      wire [1:0] newest_slot = run_slot - {1'b0, run_wraps && !wrapped};
      wire shared_turn = (f == 0) ? !phase[1] : phase[1];
      wire group_reads = (read_group < PAIRED_GROUPS[1:0])
                      || (SHARED == 1 && read_group == LAST_GROUP[1:0] && shared_turn);

      assign read_valid[f] = busy && !phase[2] && group_reads;
      assign read_address[f] = {read_word ? newest_slot[1] : !newest_slot[1], pair};
      assign read_parity[f] = newest_slot[0];

      // lag pair of the next read, in window order
      always @(posedge clk) begin
        if (launch) begin
          {wrapped, pair} <= (f == 0) ? launch_pair_even : launch_pair_odd;
        end else if (read_valid[f] && read_word) begin
          pair <= pair + 6'd1;
          wrapped <= wrapped || (&pair);
        end
      end

      // address cycle, then data cycle
      always @(posedge clk) begin
        if (!rst_n || abort) begin
          read_enable[f] <= 1'b0;
          read_address_reg[f] <= 7'd0;
          address_valid[f] <= 1'b0;
          data_valid[f] <= 1'b0;
        end else begin
          read_enable[f] <= read_valid[f];
          if (read_valid[f]) begin
            read_address_reg[f] <= read_address[f];
          end
          address_valid[f] <= read_valid[f];
          data_valid[f] <= address_valid[f];
        end
      end

      always @(posedge clk) begin
        address_parity[f] <= read_parity[f];
        data_parity[f] <= address_parity[f];
      end

      assign rounded[f] = {round_operand(read_data[63:48], data_shift),
                           round_operand(read_data[47:32], data_shift),
                           round_operand(read_data[31:16], data_shift),
                           round_operand(read_data[15:0], data_shift)};
    end
  endgenerate

  always @(posedge clk) begin
    address_group <= read_group;
    address_word <= read_word;
    address_stream <= run_stream;
    data_group <= address_group;
    data_word <= address_word;
    data_stream <= address_stream;
  end

  assign hist_even_ren = read_enable[0];
  assign hist_even_raddr = read_address_reg[0];
  assign hist_odd_ren = read_enable[1];
  assign hist_odd_raddr = read_address_reg[1];

  // multipliers
  wire [20:0] real_sum [0:MULTIPLIERS-1];
  wire [20:0] real_carry [0:MULTIPLIERS-1];
  wire [20:0] imag_sum [0:MULTIPLIERS-1];
  wire [20:0] imag_carry [0:MULTIPLIERS-1];

  generate
    for (k = 0; k < MULTIPLIERS; k = k + 1) begin : slice
      localparam GROUP = k / 2;
      localparam FILE = k % 2;
      localparam TAKES_BOTH = (SHARED == 1 && k == MULTIPLIERS - 1);

      reg [19:0] first_low;
      reg [19:0] first_high;
      reg [19:0] second_low;
      reg [19:0] second_high;
      reg odd_newest;
      reg active;
      reg [2:0] position;

      wire from_even = data_valid[0] && data_group == GROUP[1:0] && FILE == 0;
      wire from_odd = data_valid[1] && data_group == GROUP[1:0] && (FILE == 1 || TAKES_BOTH);
      wire load_first = (from_even || from_odd) && !data_word;
      wire load_second = (from_even || from_odd) && data_word;
      wire [39:0] incoming = from_odd ? rounded[1] : rounded[0];
      wire incoming_parity = from_odd ? data_parity[1] : data_parity[0];

      wire [7:0] operand = active ? operand_select(product_order(GROUP[1:0], position), odd_newest) : 8'd0;
      wire [19:0] newer = ({20{operand[0]}} & first_low)
                        | ({20{operand[1]}} & first_high)
                        | ({20{operand[2]}} & second_low)
                        | ({20{operand[3]}} & second_high);
      wire [19:0] older = ({20{operand[4]}} & first_low)
                        | ({20{operand[5]}} & first_high)
                        | ({20{operand[6]}} & second_low)
                        | ({20{operand[7]}} & second_high);

      // operands of the lag
      always @(posedge clk) begin
        if (load_first) begin
          first_low <= incoming[19:0];
          first_high <= incoming[39:20];
          odd_newest <= incoming_parity;
        end
        if (load_second) begin
          second_low <= incoming[19:0];
          second_high <= incoming[39:20];
        end
      end

      // six products from the first word on
      always @(posedge clk) begin
        if (!rst_n || abort) begin
          active <= 1'b0;
          position <= 3'd0;
        end else if (load_first) begin
          active <= 1'b1;
          position <= 3'd0;
        end else if (active) begin
          active <= position != 3'd5;
          position <= position + 3'd1;
        end
      end

      complex_multiplier u_multiplier (
        .clk(clk),
        .newer(newer),
        .older(older),
        .real_sum(real_sum[k]),
        .real_carry(real_carry[k]),
        .imag_sum(imag_sum[k]),
        .imag_carry(imag_carry[k])
      );
    end
  endgenerate

  // sum over the multipliers, less the constant that each multiplier adds
  wire [TOTAL_BITS-1:0] partial_real [0:MULTIPLIERS];
  wire [TOTAL_BITS-1:0] partial_imag [0:MULTIPLIERS];
  reg [TOTAL_BITS-1:0] total_real;
  reg [TOTAL_BITS-1:0] total_imag;

  assign partial_real[0] = OFFSET_TOTAL[TOTAL_BITS-1:0];
  assign partial_imag[0] = OFFSET_TOTAL[TOTAL_BITS-1:0];

  generate
    for (k = 0; k < MULTIPLIERS; k = k + 1) begin : tree
      wire [TOTAL_BITS-1:0] wide_real_sum = {{(TOTAL_BITS - 21){1'b0}}, real_sum[k]};
      wire [TOTAL_BITS-1:0] wide_real_carry = {{(TOTAL_BITS - 21){1'b0}}, real_carry[k]};
      wire [TOTAL_BITS-1:0] wide_imag_sum = {{(TOTAL_BITS - 21){1'b0}}, imag_sum[k]};
      wire [TOTAL_BITS-1:0] wide_imag_carry = {{(TOTAL_BITS - 21){1'b0}}, imag_carry[k]};
      assign partial_real[k + 1] = partial_real[k] + wide_real_sum + wide_real_carry;
      assign partial_imag[k + 1] = partial_imag[k] + wide_imag_sum + wide_imag_carry;
    end
  endgenerate

  always @(posedge clk) begin
    total_real <= partial_real[MULTIPLIERS];
    total_imag <= partial_imag[MULTIPLIERS];
  end

  // separation of the products of each cycle, from the first product on
  reg product_active;
  reg [4:0] product_count;
  reg [2:0] separation_step;
  reg [2:0] control_valid;
  reg [2:0] control_first;
  reg [2:0] control_last;
  reg [2:0] control_separation [0:2];

  wire product_begin = busy && phase == 3'd0 && phase_step == 3'd2;
  wire [2:0] separation_now = {separation_step == 3'd5, separation_step == 3'd1 || separation_step == 3'd3, !separation_step[0]};

  always @(posedge clk) begin
    if (!rst_n || abort) begin
      product_active <= 1'b0;
      product_count <= 5'd0;
      separation_step <= 3'd0;
    end else if (product_begin) begin
      product_active <= 1'b1;
      product_count <= 5'd0;
      separation_step <= 3'd0;
    end else if (product_active) begin
      product_active <= product_count != LAST_COUNT[4:0];
      product_count <= product_count + 5'd1;
      separation_step <= (separation_step == 3'd5) ? 3'd0 : separation_step + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || abort) begin
      control_valid <= 3'd0;
    end else begin
      control_valid <= {control_valid[1:0], product_active};
    end
  end

  always @(posedge clk) begin
    control_first <= {control_first[1:0], product_count == 5'd0};
    control_last <= {control_last[1:0], product_count == LAST_COUNT[4:0]};
    control_separation[0] <= separation_now;
    control_separation[1] <= control_separation[0];
    control_separation[2] <= control_separation[1];
  end

  // pass sums
  reg [SUM1_BITS-1:0] sum1_real;
  reg [SUM1_BITS-1:0] sum1_imag;
  reg [SUM1_BITS-1:0] sum2_real;
  reg [SUM1_BITS-1:0] sum2_imag;
  reg [SUM1_BITS-1:0] sum3_real;
  reg [SUM1_BITS-1:0] sum3_imag;
  reg accumulate_stream;
  reg [15:0] accumulate_tag;
  reg store_write;

  wire accumulate = control_valid[2];
  wire restart = control_first[2];
  wire [2:0] separation = control_separation[2];

  wire [SUM1_BITS-1:0] wide_total_real = {{(SUM1_BITS - TOTAL_BITS){total_real[TOTAL_BITS-1]}}, total_real};
  wire [SUM1_BITS-1:0] wide_total_imag = {{(SUM1_BITS - TOTAL_BITS){total_imag[TOTAL_BITS-1]}}, total_imag};

  wire [SUM1_BITS-1:0] base_real = ({SUM1_BITS{separation[0] && !restart}} & sum1_real)
                                 | ({SUM1_BITS{separation[1] && !restart}} & sum2_real)
                                 | ({SUM1_BITS{separation[2] && !restart}} & sum3_real);
  wire [SUM1_BITS-1:0] base_imag = ({SUM1_BITS{separation[0] && !restart}} & sum1_imag)
                                 | ({SUM1_BITS{separation[1] && !restart}} & sum2_imag)
                                 | ({SUM1_BITS{separation[2] && !restart}} & sum3_imag);
  wire [SUM1_BITS-1:0] next_real = base_real + wide_total_real;
  wire [SUM1_BITS-1:0] next_imag = base_imag + wide_total_imag;

  always @(posedge clk) begin
    if (accumulate) begin
      if (separation[0]) begin
        sum1_real <= next_real;
        sum1_imag <= next_imag;
      end else if (restart) begin
        sum1_real <= {SUM1_BITS{1'b0}};
        sum1_imag <= {SUM1_BITS{1'b0}};
      end
      if (separation[1]) begin
        sum2_real <= next_real;
        sum2_imag <= next_imag;
      end else if (restart) begin
        sum2_real <= {SUM1_BITS{1'b0}};
        sum2_imag <= {SUM1_BITS{1'b0}};
      end
      if (separation[2]) begin
        sum3_real <= next_real;
        sum3_imag <= next_imag;
      end else if (restart) begin
        sum3_real <= {SUM1_BITS{1'b0}};
        sum3_imag <= {SUM1_BITS{1'b0}};
      end
    end
  end

  // the upper bits of sums 2 and 3 only copy their sign
  wire [SUMS_BITS-1:0] pass_sums = {sum3_imag[SUM3_BITS-1:0], sum3_real[SUM3_BITS-1:0],
                                    sum2_imag[SUM2_BITS-1:0], sum2_real[SUM2_BITS-1:0],
                                    sum1_imag, sum1_real};

  // the pass info stays in run_tag until the next launch, well after the first product
  always @(posedge clk) begin
    if (accumulate && restart) begin
      accumulate_stream <= run_stream;
      accumulate_tag <= run_tag;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || abort) begin
      store_write <= 1'b0;
    end else begin
      store_write <= accumulate && control_last[2];
    end
  end

  pass_store #(
    .WINDOW(WINDOW)
  ) u_store (
    .clk(clk),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .clear(stop | drop),
    .write(store_write && !abort),
    .write_stream(accumulate_stream),
    .write_tag(accumulate_tag),
    .write_sums(pass_sums),
    .select(select),
    .select_time(select_time),
    .kept(kept),
    .sums_valid(sums_valid),
    .streams_used(streams_used),
    .sums(sums)
  );

endmodule
