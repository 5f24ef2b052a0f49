// Angle of the differential product
//
// The product D is scaled by its leading one into 22-bit x and y, then a
// vectoring CORDIC runs two iterations in each of seven pipeline stages, so
// every shift is fixed wiring. Iterations 14 and 15 only move the angle (their
// steps are 1 and 0), so we stop x and y after iteration 13 and fold the sign
// of the last y into the final angle. The angle is ready seven cycles after
// the normalization, and a new window can enter every cycle.
module tracker_cordic (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic signed [54:0] d_re,
  input  logic signed [54:0] d_im,
  input  logic        [54:0] magnitude,

  output logic signed [16:0] angle_partial,
  output logic               angle_partial_valid,
  output logic signed [15:0] theta,
  output logic signed [3:0]  delta,
  output logic signed [1:0]  wrap,
  output logic               done,
  output logic               busy
);

  localparam logic signed [16:0] STEP [16] = '{
    17'sd8192, 17'sd4836, 17'sd2555, 17'sd1297, 17'sd651, 17'sd326, 17'sd163, 17'sd81,
    17'sd41, 17'sd20, 17'sd10, 17'sd5, 17'sd3, 17'sd1, 17'sd1, 17'sd0
  };

  // leading one of the magnitude
  logic [63:0] padded;
  logic [1:0]  upper16;
  logic [3:0]  upper8;
  logic [7:0]  upper4;
  logic [15:0] upper2;
  logic [5:0]  lead;

  assign padded = {9'd0, magnitude};

  // each level looks at the upper half of the block the levels above chose
  always_comb begin
    for (int b = 0; b < 2; b++) upper16[b] = |padded[32*b+16 +: 16];
    for (int b = 0; b < 4; b++) upper8[b] = |padded[16*b+8 +: 8];
    for (int b = 0; b < 8; b++) upper4[b] = |padded[8*b+4 +: 4];
    for (int b = 0; b < 16; b++) upper2[b] = |padded[4*b+2 +: 2];
    lead[5] = |padded[63:32];
    lead[4] = upper16[lead[5]];
    lead[3] = upper8[lead[5:4]];
    lead[2] = upper4[lead[5:3]];
    lead[1] = upper2[lead[5:2]];
    lead[0] = padded[{lead[5:1], 1'b1}];
  end

  // scale so the leading one lands on bit 17
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [71:0] wide_re;
  logic signed [71:0] wide_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] norm_x;
  logic signed [21:0] norm_y;

  assign wide_re = $signed({d_re, 17'd0}) >>> lead;
  assign wide_im = $signed({d_im, 17'd0}) >>> lead;
  assign norm_x = wide_re[21:0];
  assign norm_y = wide_im[21:0];

  // stage n holds the values after n CORDIC cycles, stage 0 the normalized vector
  logic [6:0]         valid;
  logic signed [21:0] x [7];
  logic signed [21:0] y [7];
  logic signed [16:0] z [1:6];
  logic [6:0]         zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      done <= 1'b0;
    end else begin
      valid <= {valid[5:0], start};
      done <= valid[6];
    end
  end

  assign busy = |valid | done;

  always_ff @(posedge clk) begin
    x[0] <= norm_x;
    y[0] <= norm_y;
    zero[0] <= magnitude == '0;
    for (int n = 1; n < 7; n++) zero[n] <= zero[n-1];
  end

  // stage 1: quarter turn, iteration 0, iteration 1
  logic               x_negative;
  logic               y_negative;
  logic               x1_flip_x;
  logic               x1_flip_y;
  logic               y1_flip_x;
  logic               y1_flip_y;
  logic signed [21:0] first_x1;
  logic signed [21:0] first_y1;
  logic signed [16:0] first_base;
  logic               first_sign;

  assign x_negative = x[0][21];
  assign y_negative = y[0][21];

  // x1 and y1 are +-x +-y; the quarter turn only changes the signs
  always_comb begin
    if (!x_negative) begin
      x1_flip_x = 1'b0;
      x1_flip_y = y_negative;
      y1_flip_x = !y_negative;
      y1_flip_y = 1'b0;
      first_base = y_negative ? -STEP[0] : STEP[0];
    end else if (!y_negative) begin
      x1_flip_x = 1'b1;
      x1_flip_y = 1'b0;
      y1_flip_x = 1'b1;
      y1_flip_y = 1'b1;
      first_base = 17'sd16384 + STEP[0];
    end else begin
      x1_flip_x = 1'b1;
      x1_flip_y = 1'b1;
      y1_flip_x = 1'b0;
      y1_flip_y = 1'b1;
      first_base = -17'sd16384 - STEP[0];
    end
  end

  // a negated operand is inverted here and its +1 goes in as a third term
  assign first_x1 = (x[0] ^ {22{x1_flip_x}}) + (y[0] ^ {22{x1_flip_y}})
                  + 22'({x1_flip_x & x1_flip_y, x1_flip_x ^ x1_flip_y});
  assign first_y1 = (x[0] ^ {22{y1_flip_x}}) + (y[0] ^ {22{y1_flip_y}})
                  + 22'({y1_flip_x & y1_flip_y, y1_flip_x ^ y1_flip_y});
  assign first_sign = !first_y1[21];

  always_ff @(posedge clk) begin
    x[1] <= first_sign ? first_x1 + (first_y1 >>> 1) : first_x1 - (first_y1 >>> 1);
    y[1] <= first_sign ? first_y1 - (first_x1 >>> 1) : first_y1 + (first_x1 >>> 1);
    if (zero[0]) begin
      z[1] <= '0;
    end else begin
      z[1] <= first_sign ? first_base + STEP[1] : first_base - STEP[1];
    end
  end

  // stages 2 to 7: iterations 2k and 2k+1 for k = 1 to 6
  logic signed [16:0] next_z [1:6];
  logic               even_sign [1:6];
  logic               odd_sign [1:6];
  logic               last_sign [1:6];

  for (genvar k = 1; k < 7; k++) begin : g_stage
    localparam int FIRST = 2 * k;
    localparam int SECOND = 2 * k + 1;

    logic signed [21:0]  x_part;
    logic signed [21:0]  y_part;
    logic signed [21:0]  x_far;
    logic signed [21:0]  y_far;
    logic signed [21:0]  x_part_far;
    logic signed [21:0]  y_part_far;
    logic [SECOND:0]     x_low_sum;
    logic [SECOND:0]     y_low_sum;
    logic                x_up;
    logic                x_down;
    logic                y_up;
    logic                y_down;
    logic [21:0]         flip;
    logic [1:0]          x_plus_carry;
    logic [1:0]          x_minus_carry;
    logic [1:0]          y_plus_carry;
    logic [1:0]          y_minus_carry;
    logic signed [21:0]  x_plus;
    logic signed [21:0]  x_minus;
    logic signed [21:0]  y_plus;
    logic signed [21:0]  y_minus;
    // only the sign of mid_y is used, and the last stage only needs the sign of y
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [21:0]  mid_y;
    logic signed [21:0]  new_x;
    logic signed [21:0]  new_y;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [16:0]  base;
    logic signed [16:0]  candidate [4];

    assign x_part = x[k] >>> FIRST;
    assign y_part = y[k] >>> FIRST;
    assign x_far = x[k] >>> SECOND;
    assign y_far = y[k] >>> SECOND;
    assign x_part_far = x_part >>> SECOND;
    assign y_part_far = y_part >>> SECOND;

    // carries of the low bits that the second shift drops
    assign x_low_sum = {1'b0, x[k][SECOND-1:0]} + {1'b0, y_part[SECOND-1:0]};
    assign y_low_sum = {1'b0, y[k][SECOND-1:0]} + {1'b0, x_part[SECOND-1:0]};
    assign x_up = x_low_sum[SECOND];
    assign y_up = y_low_sum[SECOND];
    assign x_down = x[k][SECOND-1:0] >= y_part[SECOND-1:0];
    assign y_down = y[k][SECOND-1:0] >= x_part[SECOND-1:0];

    // Both outcomes of the second iteration are summed straight from the
    // stage inputs, with x1 >>> SECOND and y1 >>> SECOND split into the shifted
    // terms and the carry of the dropped bits, so only the first iteration's
    // sign of y waits for an adder. A subtracted term is inverted, and the
    // ones it needs join the carry term. The sums equal the two-step result.
    assign even_sign[k] = !y[k][21];
    assign flip = {22{y[k][21]}};
    assign mid_y = y[k] + (x_part ^ ~flip) + 22'(even_sign[k]);
    assign odd_sign[k] = !mid_y[21];

    assign x_plus_carry = even_sign[k] ? 2'(y_down) : 2'd1 + 2'(y_up);
    assign x_minus_carry = even_sign[k] ? 2'd1 + 2'(!y_down) : 2'd3 - 2'(y_up);
    assign y_plus_carry = even_sign[k] ? 2'd3 - 2'(x_up) : 2'd1 + 2'(!x_down);
    assign y_minus_carry = even_sign[k] ? 2'd1 + 2'(x_up) : 2'(x_down);

    assign x_plus = x[k] + (y_part ^ flip) + y_far + (x_part_far ^ ~flip) + 22'(x_plus_carry);
    assign x_minus = x[k] + (y_part ^ flip) + ~y_far + (x_part_far ^ flip) + 22'(x_minus_carry);
    assign y_plus = y[k] + (x_part ^ ~flip) + ~x_far + (y_part_far ^ ~flip) + 22'(y_plus_carry);
    assign y_minus = y[k] + (x_part ^ ~flip) + x_far + (y_part_far ^ flip) + 22'(y_minus_carry);

    assign new_x = odd_sign[k] ? x_plus : x_minus;
    assign new_y = odd_sign[k] ? y_plus : y_minus;
    assign last_sign[k] = !new_y[21];

    // the late signs only pick among precomputed sums; the last stage adds iteration 14
    assign base = even_sign[k] ? z[k] + STEP[2 * k] : z[k] - STEP[2 * k];
    assign candidate[0] = base - STEP[2 * k + 1] - ((k == 6) ? STEP[14] : 17'sd0);
    assign candidate[1] = base - STEP[2 * k + 1] + ((k == 6) ? STEP[14] : 17'sd0);
    assign candidate[2] = base + STEP[2 * k + 1] - ((k == 6) ? STEP[14] : 17'sd0);
    assign candidate[3] = base + STEP[2 * k + 1] + ((k == 6) ? STEP[14] : 17'sd0);
    assign next_z[k] = zero[k] ? 17'sd0 : candidate[{odd_sign[k], last_sign[k]}];

    if (k < 6) begin : g_register
      always_ff @(posedge clk) begin
        x[k+1] <= new_x;
        y[k+1] <= new_y;
        z[k+1] <= next_z[k];
      end
    end
  end

  // angle before the last three steps
  assign angle_partial = z[6];
  assign angle_partial_valid = valid[6];

  // theta with the last three steps and the wrap at +-pi
  always_ff @(posedge clk) begin
    if (valid[6]) begin
      theta <= next_z[6][15:0];
      if (zero[6]) begin
        delta <= '0;
      end else begin
        delta <= (even_sign[6] ? 4'sd3 : -4'sd3) + (odd_sign[6] ? 4'sd1 : -4'sd1) + (last_sign[6] ? 4'sd1 : -4'sd1);
      end
      wrap <= {next_z[6][16] & !next_z[6][15], next_z[6][16] ^ next_z[6][15]};
    end
  end

endmodule
