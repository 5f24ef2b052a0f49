// Pilot correlation and differential product
//
// Each derotated pilot sample is multiplied by its pilot on two 16x16
// multipliers, the real products in the first cycle and the imaginary ones in
// the next, and added into the accumulator of its user and antenna. On the
// last instant of a window each antenna's C is multiplied by the conjugate of
// the previous window's C, the real part of C first, so antennas 0 to 2 are
// summed into D while antenna 3 is still arriving. The accumulators, the
// previous window's sums and the window-end datapath sit behind clock gates of
// their own, since each loads only a few cycles of a window.
module tracker_correlator (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [1:0]         in_user,
  input  logic [1:0]         in_antenna,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_pilot,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [31:0]        pilot_first,
  input  logic [3:0]         store_enable,

  output logic               d_valid,
  output logic [1:0]         d_user,
  output logic signed [54:0] d_re,
  output logic signed [54:0] d_im,
  output logic signed [54:0] negated_re,
  output logic signed [54:0] negated_im,
  output logic               busy
);

  // stage n holds the sample n cycles after it arrived
  logic [5:1] stage_valid;
  logic [1:0] stage_user [1:5];
  logic [1:0] stage_antenna [1:5];
  logic       stage_first;
  logic [5:1] stage_last;
  logic       window_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_last <= '0;
      d_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:1], in_valid & in_pilot};
      stage_last <= {stage_last[4:1], in_valid & in_pilot & in_last};
      d_valid <= window_end;
    end
  end

  always_ff @(posedge clk) begin
    stage_user[1] <= in_user;
    stage_antenna[1] <= in_antenna;
    stage_first <= in_first;
    for (int n = 2; n < 6; n++) begin
      stage_user[n] <= stage_user[n-1];
      stage_antenna[n] <= stage_antenna[n-1];
    end
  end

  assign window_end = stage_last[5] & (stage_antenna[5] == 2'd3);
  assign d_user = stage_user[5];
  assign busy = |stage_valid | d_valid;

  // pilot of the instant, taken with antenna 0
  logic [31:0]        pilot;
  logic [31:0]        pilot_now;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;

  assign pilot_now = (in_antenna == 2'd0) ? pilot_first : pilot;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      pilot <= pilot_now;
      held_i <= in_i;
      held_q <= in_q;
    end
  end

  // carry-save adder trees
  function automatic int tree_rows(input int rows, input int level);
    int count;

    count = rows;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int rows);
    int count;
    int level;

    count = rows;
    level = 0;
    while (count > 2) begin
      count = count - count / 3;
      level++;
    end
    return level;
  endfunction

  // one row of full adders; the carry row's free low bit takes a +1
  typedef struct packed {
    logic [54:0] carry;
    logic [54:0] sum;
  } partial_t;

  function automatic partial_t compress(input logic [54:0] a, input logic [54:0] b, input logic [54:0] c,
                                        input logic low);
    partial_t reduced;

    reduced.sum = a ^ b ^ c;
    reduced.carry = {(a[53:0] & b[53:0]) | (a[53:0] & c[53:0]) | (b[53:0] & c[53:0]), low};
    return reduced;
  endfunction

  // carry-select add of the two rows: the halves add side by side, and the
  // low half's carry picks the upper sum
  function automatic logic [54:0] add(input partial_t rows, input logic carry_in);
    logic [28:0] low;
    logic [26:0] high_zero;
    logic [26:0] high_one;

    low = {1'b0, rows.sum[27:0]} + {1'b0, rows.carry[27:0]} + 29'(carry_in);
    high_zero = rows.sum[54:28] + rows.carry[54:28];
    high_one = rows.sum[54:28] + rows.carry[54:28] + 27'(1'b1);
    return {low[28] ? high_one : high_zero, low[27:0]};
  endfunction

  // multiplier operands, real pair then imaginary pair
  // The pilot halves enter as radix-4 Booth digits. The imaginary part
  // subtracts the second product, so its digits are negated in that cycle.
  logic signed [15:0] operand [2];
  logic [16:0]        operand_bits [2];
  logic [7:0]         digit_negative [2];
  logic [7:0]         digit_one [2];
  logic [7:0]         digit_two [2];

  assign operand_bits[0] = {in_valid ? pilot_now[15:0] : pilot[15:0], 1'b0};
  assign operand_bits[1] = {in_valid ? pilot_now[31:16] : pilot[31:16], 1'b0};

  always_ff @(posedge clk) begin
    operand[0] <= in_valid ? in_i : held_q;
    operand[1] <= in_valid ? in_q : held_i;
    for (int m = 0; m < 2; m++) begin
      for (int j = 0; j < 8; j++) begin
        digit_negative[m][j] <= operand_bits[m][2*j+2] ^ ((m == 1) & !in_valid);
        digit_one[m][j] <= operand_bits[m][2*j+1] ^ operand_bits[m][2*j];
        digit_two[m][j] <= (operand_bits[m][2*j+2] & !operand_bits[m][2*j+1] & !operand_bits[m][2*j])
                           | (!operand_bits[m][2*j+2] & operand_bits[m][2*j+1] & operand_bits[m][2*j]);
      end
    end
  end

  // both products and the rounding constant, reduced to a sum and a carry row
  // A negated row is inverted, and its +1 sits in the free bits below the
  // next row. The last digits share a row of their own.
  localparam int PILOT_WIDTH = 42;
  localparam int PILOT_ROWS = 18;
  localparam int PILOT_LEVELS = tree_levels(PILOT_ROWS);

  logic [PILOT_WIDTH-1:0] pilot_tree [PILOT_LEVELS+1][PILOT_ROWS] /* verilator split_var */;
  logic [PILOT_WIDTH-1:0] product_sum;
  logic [PILOT_WIDTH-1:0] product_carry;

  for (genvar m = 0; m < 2; m++) begin : g_pilot_product
    for (genvar j = 0; j < 8; j++) begin : g_digit
      logic signed [17:0] picked;
      logic signed [17:0] inverted;

      assign picked = ({18{digit_one[m][j]}} & 18'(operand[m]))
                    | ({18{digit_two[m][j]}} & (18'(operand[m]) <<< 1));
      assign inverted = picked ^ {18{digit_negative[m][j]}};

      if (j == 0) begin : g_first
        assign pilot_tree[0][8*m+j] = PILOT_WIDTH'(inverted);
      end else begin : g_next
        assign pilot_tree[0][8*m+j] = (PILOT_WIDTH'(inverted) << (2*j))
                                    | (PILOT_WIDTH'(digit_negative[m][j-1]) << (2*j - 2));
      end
    end
  end

  assign pilot_tree[0][16] = PILOT_WIDTH'({digit_negative[0][7] & digit_negative[1][7],
                                           digit_negative[0][7] ^ digit_negative[1][7]}) << 14;
  assign pilot_tree[0][17] = PILOT_WIDTH'(16384);

  for (genvar l = 0; l < PILOT_LEVELS; l++) begin : g_pilot_level
    localparam int COUNT = tree_rows(PILOT_ROWS, l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [PILOT_WIDTH-1:0] a;
      logic [PILOT_WIDTH-1:0] b;
      logic [PILOT_WIDTH-1:0] c;

      assign a = pilot_tree[l][3*g];
      assign b = pilot_tree[l][3*g+1];
      assign c = pilot_tree[l][3*g+2];
      assign pilot_tree[l+1][2*g] = a ^ b ^ c;
      assign pilot_tree[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign pilot_tree[l+1][r-GROUPS] = pilot_tree[l][r];
    end

    for (genvar r = COUNT - GROUPS; r < PILOT_ROWS; r++) begin : g_empty
      assign pilot_tree[l+1][r] = '0;
    end
  end

  always_ff @(posedge clk) begin
    product_sum <= pilot_tree[PILOT_LEVELS][0];
    product_carry <= pilot_tree[PILOT_LEVELS][1];
  end

  // accumulators, read one cycle ahead
  logic signed [26:0] accumulator_re [16];
  logic signed [25:0] accumulator_im [16];
  logic signed [26:0] previous_re [16];
  logic signed [25:0] previous_im [16];
  logic signed [26:0] sum_re;
  logic signed [25:0] sum_im;
  logic [3:0]         entry [1:5];

  always_comb begin
    for (int n = 1; n < 6; n++) entry[n] = {stage_user[n], stage_antenna[n]};
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      sum_re <= stage_first ? '0 : accumulator_re[entry[1]];
      sum_im <= stage_first ? '0 : accumulator_im[entry[1]];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [PILOT_WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [26:0]     accumulated;
  logic signed [26:0]     value;
  partial_t               total_rows;

  assign accumulated = stage_valid[2] ? sum_re : 27'(sum_im);
  assign total_rows = compress(55'({accumulated, 15'd0}), 55'(product_sum), 55'(product_carry), 1'b0);
  assign total = PILOT_WIDTH'(add(total_rows, 1'b0));

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      value <= total[41:15];
    end else if (stage_valid[3]) begin
      value <= 27'($signed(total[40:15]));
    end
  end

  // one gate for each entry's pair of accumulators
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic               entry_clk;
    logic               load_re;
    logic               load_im;
    logic signed [26:0] stored_re;
    logic signed [25:0] stored_im;

    assign load_re = stage_valid[2] & (entry[2] == 4'(e));
    assign load_im = stage_valid[3] & !stage_valid[2] & (entry[3] == 4'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_re | load_im),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load_re) begin
        stored_re <= total[41:15];
      end else if (load_im) begin
        stored_im <= total[40:15];
      end
    end

    assign accumulator_re[e] = stored_re;
    assign accumulator_im[e] = stored_im;
  end

  // previous C as Booth digits, D_re's operand first, then swapped for the imaginary part
  // C_re * -P_im is formed with the digits of P_im negated, and the swap
  // negates them back.
  logic signed [27:0] reference [2];
  logic [28:0]        reference_bits [2];
  logic [13:0]        part_negative [2];
  logic [13:0]        part_one [2];
  logic [13:0]        part_two [2];

  assign reference[0] = 28'(previous_re[entry[2]]);
  assign reference[1] = 28'(previous_im[entry[2]]);

  always_comb begin
    for (int m = 0; m < 2; m++) reference_bits[m] = {reference[m], 1'b0};
  end

  // window-end datapath, clocked from the last instant's second stage to D
  logic end_clk;

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (rst | (|stage_last[5:2])),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    if (stage_last[2]) begin
      for (int m = 0; m < 2; m++) begin
        for (int j = 0; j < 14; j++) begin
          part_negative[m][j] <= reference_bits[m][2*j+2] ^ (m == 1);
          part_one[m][j] <= reference_bits[m][2*j+1] ^ reference_bits[m][2*j];
          part_two[m][j] <= (reference_bits[m][2*j+2] & !reference_bits[m][2*j+1] & !reference_bits[m][2*j])
                            | (!reference_bits[m][2*j+2] & reference_bits[m][2*j+1] & reference_bits[m][2*j]);
        end
      end
    end else if (stage_last[3]) begin
      part_negative[0] <= ~part_negative[1];
      part_one[0] <= part_one[1];
      part_two[0] <= part_two[1];
      part_negative[1] <= part_negative[0];
      part_one[1] <= part_one[0];
      part_two[1] <= part_two[0];
    end
  end

  logic previous_clk;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (stage_last[3] | stage_last[4]),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (stage_last[3] & store_enable[stage_user[3]]) begin
      previous_re[entry[3]] <= value;
    end
    if (stage_last[4] & store_enable[stage_user[4]]) begin
      previous_im[entry[4]] <= value[25:0];
    end
  end

  // differential products in carry-save form, one tree for each part of D
  localparam int PART_WIDTH = 55;
  localparam int PART_ROWS = 15;
  localparam int PART_LEVELS = tree_levels(PART_ROWS);

  logic [PART_WIDTH-1:0] differential_sum [2];
  logic [PART_WIDTH-1:0] differential_carry [2];

  for (genvar m = 0; m < 2; m++) begin : g_part_product
    logic [PART_WIDTH-1:0] tree [PART_LEVELS+1][PART_ROWS] /* verilator split_var */;

    for (genvar j = 0; j < 14; j++) begin : g_digit
      logic signed [27:0] picked;
      logic signed [27:0] inverted;

      assign picked = ({28{part_one[m][j]}} & 28'(value))
                    | ({28{part_two[m][j]}} & (28'(value) <<< 1));
      assign inverted = picked ^ {28{part_negative[m][j]}};

      if (j == 0) begin : g_first
        assign tree[0][j] = PART_WIDTH'(inverted);
      end else begin : g_next
        assign tree[0][j] = (PART_WIDTH'(inverted) << (2*j))
                          | (PART_WIDTH'(part_negative[m][j-1]) << (2*j - 2));
      end
    end

    assign tree[0][14] = PART_WIDTH'(part_negative[m][13]) << 26;

    for (genvar l = 0; l < PART_LEVELS; l++) begin : g_level
      localparam int COUNT = tree_rows(PART_ROWS, l);
      localparam int GROUPS = COUNT / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [PART_WIDTH-1:0] a;
        logic [PART_WIDTH-1:0] b;
        logic [PART_WIDTH-1:0] c;

        assign a = tree[l][3*g];
        assign b = tree[l][3*g+1];
        assign c = tree[l][3*g+2];
        assign tree[l+1][2*g] = a ^ b ^ c;
        assign tree[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
        assign tree[l+1][r-GROUPS] = tree[l][r];
      end

      for (genvar r = COUNT - GROUPS; r < PART_ROWS; r++) begin : g_empty
        assign tree[l+1][r] = '0;
      end
    end

    always_ff @(posedge end_clk) begin
      differential_sum[m] <= tree[PART_LEVELS][0];
      differential_carry[m] <= tree[PART_LEVELS][1];
    end
  end

  // D, and -D for the magnitude
  // D and -D build up in running sums over the antennas of the last instant,
  // so that either is one row of full adders and one carry chain away. The
  // sums clear after antenna 3, which keeps a select off the front of the
  // adders, and D and -D are held for the CORDIC.
  logic signed [54:0] running_re;
  logic signed [54:0] running_im;
  logic signed [54:0] running_negative_re;
  logic signed [54:0] running_negative_im;
  partial_t           next_re_rows;
  partial_t           next_im_rows;
  partial_t           negative_re_rows;
  partial_t           negative_im_rows;
  logic signed [54:0] next_re;
  logic signed [54:0] next_im;
  logic signed [54:0] next_negative_re;
  logic signed [54:0] next_negative_im;

  assign next_re_rows = compress(running_re, differential_sum[0], differential_carry[0], 1'b0);
  assign next_im_rows = compress(running_im, differential_sum[1], differential_carry[1], 1'b0);
  assign negative_re_rows = compress(running_negative_re, ~differential_sum[0], ~differential_carry[0], 1'b1);
  assign negative_im_rows = compress(running_negative_im, ~differential_sum[1], ~differential_carry[1], 1'b1);
  assign next_re = add(next_re_rows, 1'b0);
  assign next_im = add(next_im_rows, 1'b0);
  assign next_negative_re = add(negative_re_rows, 1'b1);
  assign next_negative_im = add(negative_im_rows, 1'b1);

  always_ff @(posedge end_clk) begin
    if (rst | window_end) begin
      running_re <= '0;
      running_im <= '0;
      running_negative_re <= '0;
      running_negative_im <= '0;
    end else if (stage_last[4] | stage_last[5]) begin
      running_re <= next_re;
      running_im <= next_im;
      running_negative_re <= next_negative_re;
      running_negative_im <= next_negative_im;
    end
  end

  always_ff @(posedge end_clk) begin
    if (window_end) begin
      d_re <= next_re;
      d_im <= next_im;
      negated_re <= next_negative_re;
      negated_im <= next_negative_im;
    end
  end

endmodule
