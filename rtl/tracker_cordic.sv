// Angle of the differential product
//
// The leading one of |D_re| | |D_im| is found in the start cycle and D is
// scaled by it into 22-bit x and y in the next. A vectoring CORDIC then runs
// two iterations in each of seven pipeline stages, so every shift is fixed
// wiring. Iterations 14 and 15 only move the angle (their steps are 1 and 0),
// so we stop x and y after iteration 13 and fold the sign of the last y into
// the final angle. The angle is ready seven cycles after the normalization,
// and a new window can enter every cycle.
module tracker_cordic (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic signed [54:0] d_re,
  input  logic signed [54:0] d_im,
  input  logic signed [54:0] negated_re,
  input  logic signed [54:0] negated_im,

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

  // magnitude and its leading one, in the cycle of the start
  logic [54:0] magnitude;
  logic [63:0] padded;
  logic [1:0]  upper16;
  logic [3:0]  upper8;
  logic [7:0]  upper4;
  logic [15:0] upper2;
  logic [5:0]  lead;

  assign magnitude = (d_re[54] ? negated_re : d_re) | (d_im[54] ? negated_im : d_im);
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

  // scale so the leading one lands on bit 17, from the registered shift in the next cycle
  logic       scaling;
  logic [5:0] shift;
  logic       empty;

  always_ff @(posedge clk) begin
    shift <= lead;
    empty <= magnitude == '0;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [71:0] wide_re;
  logic signed [71:0] wide_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] norm_x;
  logic signed [21:0] norm_y;

  assign wide_re = $signed({d_re, 17'd0}) >>> shift;
  assign wide_im = $signed({d_im, 17'd0}) >>> shift;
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
      scaling <= 1'b0;
      valid <= '0;
      done <= 1'b0;
    end else begin
      scaling <= start;
      valid <= {valid[5:0], scaling};
      done <= valid[6];
    end
  end

  assign busy = scaling | (|valid) | done;

  always_ff @(posedge clk) begin
    x[0] <= norm_x;
    y[0] <= norm_y;
    zero[0] <= empty;
    for (int n = 1; n < 7; n++) zero[n] <= zero[n-1];
  end

  // rows of 22 bits reduced by full adders; the free low bit of a carry row
  // takes a unit of the constant
  typedef struct packed {
    logic [21:0] carry;
    logic [21:0] sum;
  } partial_t;

  function automatic partial_t compress(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c,
                                        input logic low);
    partial_t reduced;

    reduced.sum = a ^ b ^ c;
    reduced.carry = {(a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0]), low};
    return reduced;
  endfunction

  // four rows and a constant of 0 to 3
  function automatic logic [21:0] total4(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c,
                                         input logic [21:0] d, input logic [1:0] lift);
    partial_t first;
    partial_t second;

    first = compress(a, b, c, lift[1]);
    second = compress(first.sum, first.carry, d, lift[1]);
    return second.sum + second.carry + 22'(lift[0]);
  endfunction

  // four rows and a small constant row
  function automatic logic [21:0] total5(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c,
                                         input logic [21:0] d, input logic [21:0] e);
    partial_t first;
    partial_t second;
    partial_t third;

    first = compress(a, b, c, 1'b0);
    second = compress(first.sum, first.carry, d, 1'b0);
    third = compress(second.sum, second.carry, e, 1'b0);
    return third.sum + third.carry;
  endfunction

  function automatic logic [21:0] signed_row(input int sign, input logic [21:0] value);
    return (sign > 0) ? value : ~value;
  endfunction

  // floor((s x0 + t y0) / 2) for signs s and t and bits x0 and y0
  function automatic int half_low(input int s, input int t, input logic x0, input logic y0);
    int pair;

    pair = (s > 0 ? int'(x0) : -int'(x0)) + (t > 0 ? int'(y0) : -int'(y0));
    return pair >>> 1;
  endfunction

  // stage 1: quarter turn, iteration 0, iteration 1
  // The quarter turn and iteration 0 give x1 = a x + b y and y1 = c x + e y,
  // with the signs set by the quadrant. For every quadrant both outcomes of
  // iteration 1 are summed straight from x and y, with y1 >>> 1 written as
  // c (x >>> 1) + e (y >>> 1) + floor((c x[0] + e y[0]) / 2), and likewise
  // x1 >>> 1. A negated row is inverted and its +1 joins the constant row.
  localparam int SIGN_A [4] = '{1, 1, -1, -1};
  localparam int SIGN_B [4] = '{1, -1, 1, -1};
  localparam int SIGN_C [4] = '{-1, 1, -1, 1};
  localparam int SIGN_E [4] = '{1, 1, -1, -1};
  localparam logic signed [16:0] QUADRANT_BASE [4] = '{17'sd8192, -17'sd8192, 17'sd24576, -17'sd24576};

  logic [1:0]         quadrant;
  logic [3:0]         first_sign;
  logic signed [21:0] first_x [4][2];
  logic signed [21:0] first_y [4][2];
  logic signed [21:0] half_x;
  logic signed [21:0] half_y;

  assign quadrant = {x[0][21], y[0][21]};
  assign half_x = x[0] >>> 1;
  assign half_y = y[0] >>> 1;

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    localparam int A = SIGN_A[q];
    localparam int B = SIGN_B[q];
    localparam int C = SIGN_C[q];
    localparam int E = SIGN_E[q];

    partial_t    y1_rows;
    // only the sign of y1 is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] y1;
    /* verilator lint_on UNUSEDSIGNAL */

    assign y1_rows = compress(signed_row(C, x[0]), signed_row(E, y[0]), 22'(int'(C < 0) + int'(E < 0)), 1'b0);
    assign y1 = y1_rows.sum + y1_rows.carry;
    assign first_sign[q] = !y1[21];

    // d = 0 for y1 >= 0
    for (genvar d = 0; d < 2; d++) begin : g_direction
      localparam int S = d ? -1 : 1;
      localparam int X_NEGATIVES = int'(A < 0) + int'(B < 0) + int'(S * C < 0) + int'(S * E < 0);
      localparam int Y_NEGATIVES = int'(C < 0) + int'(E < 0) + int'(S * A > 0) + int'(S * B > 0);

      logic [21:0] x_lift;
      logic [21:0] y_lift;

      assign x_lift = 22'(X_NEGATIVES + (S > 0 ? half_low(C, E, x[0][0], y[0][0]) : -half_low(C, E, x[0][0], y[0][0])));
      assign y_lift = 22'(Y_NEGATIVES - (S > 0 ? half_low(A, B, x[0][0], y[0][0]) : -half_low(A, B, x[0][0], y[0][0])));
      assign first_x[q][d] = total5(signed_row(A, x[0]), signed_row(B, y[0]), signed_row(S * C, half_x),
                                    signed_row(S * E, half_y), x_lift);
      assign first_y[q][d] = total5(signed_row(C, x[0]), signed_row(E, y[0]), signed_row(-S * A, half_x),
                                    signed_row(-S * B, half_y), y_lift);
    end
  end

  always_ff @(posedge clk) begin
    x[1] <= first_x[quadrant][!first_sign[quadrant]];
    y[1] <= first_y[quadrant][!first_sign[quadrant]];
    if (zero[0]) begin
      z[1] <= '0;
    end else begin
      z[1] <= first_sign[quadrant] ? QUADRANT_BASE[quadrant] + STEP[1] : QUADRANT_BASE[quadrant] - STEP[1];
    end
  end

  // stages 2 to 7: iterations 2k and 2k+1 for k = 1 to 6
  logic               even_sign [1:6];
  logic               odd_sign [1:6];
  logic               last_sign [1:6];
  logic signed [16:0] next_z [1:6];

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
    logic [1:0]          odd;
    logic signed [21:0]  x_choice [2];
    logic signed [21:0]  y_choice [2];
    // the last stage only needs the sign of y
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [21:0]  new_x;
    logic signed [21:0]  new_y;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [16:0]  z_candidate [2][2][2];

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

    // Every outcome of the two iterations is summed straight from the stage
    // inputs, with x1 >>> SECOND and y1 >>> SECOND split into the shifted
    // terms and the carry of the dropped bits, so the signs of y and of the
    // middle y only pick among finished sums. f = 1 is the case y < 0.
    for (genvar f = 0; f < 2; f++) begin : g_flip
      localparam logic [21:0] FLIP = {22{f == 1}};

      // only the sign of mid_y is used
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [21:0] mid_y;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [1:0]         x_plus_lift;
      logic [1:0]         x_minus_lift;
      logic [1:0]         y_plus_lift;
      logic [1:0]         y_minus_lift;
      logic signed [21:0] x_plus;
      logic signed [21:0] x_minus;
      logic signed [21:0] y_plus;
      logic signed [21:0] y_minus;

      assign mid_y = y[k] + (x_part ^ ~FLIP) + 22'(f == 0);
      assign odd[f] = !mid_y[21];

      assign x_plus_lift = (f == 0) ? 2'(y_down) : 2'd1 + 2'(y_up);
      assign x_minus_lift = (f == 0) ? 2'd1 + 2'(!y_down) : 2'd3 - 2'(y_up);
      assign y_plus_lift = (f == 0) ? 2'd3 - 2'(x_up) : 2'd1 + 2'(!x_down);
      assign y_minus_lift = (f == 0) ? 2'd1 + 2'(x_up) : 2'(x_down);

      assign x_plus = total4(x[k], y_part ^ FLIP, y_far, x_part_far ^ ~FLIP, x_plus_lift);
      assign x_minus = total4(x[k], y_part ^ FLIP, ~y_far, x_part_far ^ FLIP, x_minus_lift);
      assign y_plus = total4(y[k], x_part ^ ~FLIP, ~x_far, y_part_far ^ ~FLIP, y_plus_lift);
      assign y_minus = total4(y[k], x_part ^ ~FLIP, x_far, y_part_far ^ FLIP, y_minus_lift);

      assign x_choice[f] = odd[f] ? x_plus : x_minus;
      assign y_choice[f] = odd[f] ? y_plus : y_minus;

      // angles for every sign outcome; the last stage adds iteration 14
      for (genvar o = 0; o < 2; o++) begin : g_odd
        for (genvar l = 0; l < 2; l++) begin : g_last
          localparam logic signed [16:0] OFFSET = ((f == 0) ? STEP[FIRST] : -STEP[FIRST])
                                                + ((o == 1) ? STEP[SECOND] : -STEP[SECOND])
                                                + ((k < 6) ? 17'sd0 : ((l == 1) ? STEP[14] : -STEP[14]));

          assign z_candidate[f][o][l] = z[k] + OFFSET;
        end
      end
    end

    assign even_sign[k] = !y[k][21];
    assign odd_sign[k] = odd[y[k][21]];
    assign new_x = x_choice[y[k][21]];
    assign new_y = y_choice[y[k][21]];
    assign last_sign[k] = !new_y[21];
    assign next_z[k] = zero[k] ? 17'sd0 : z_candidate[y[k][21]][odd_sign[k]][last_sign[k]];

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
