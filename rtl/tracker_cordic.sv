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

  // Both iterations of a stage come from one sum. With x1 and y1 the values
  // after the first one, x2 = x1 + d floor(y1 / 2^n) is the floor of
  // (x1 2^n + d y1) / 2^n for d = +1, and of (x1 2^n - y1 + 2^n - 1) / 2^n
  // for d = -1, and likewise for y2. The numerator is a sum of four shifted
  // copies of x and y, so every outcome is two rows of full adders and one
  // carry chain, and the signs only pick among finished sums.
  localparam int WIDE = 36;

  typedef struct packed {
    logic [WIDE-1:0] carry;
    logic [WIDE-1:0] sum;
  } partial_t;

  function automatic partial_t compress(input logic [WIDE-1:0] a, input logic [WIDE-1:0] b, input logic [WIDE-1:0] c,
                                        input logic low);
    partial_t reduced;

    reduced.sum = a ^ b ^ c;
    reduced.carry = {(a[WIDE-2:0] & b[WIDE-2:0]) | (a[WIDE-2:0] & c[WIDE-2:0]) | (b[WIDE-2:0] & c[WIDE-2:0]), low};
    return reduced;
  endfunction

  // a + b + c + d + 2 lift[1] + lift[0]
  function automatic logic [WIDE-1:0] total(input logic [WIDE-1:0] a, input logic [WIDE-1:0] b,
                                            input logic [WIDE-1:0] c, input logic [WIDE-1:0] d,
                                            input logic [1:0] lift);
    partial_t first;
    partial_t second;

    first = compress(a, b, c, lift[1]);
    second = compress(first.sum, first.carry, d, lift[1]);
    return second.sum + second.carry + WIDE'(lift[0]);
  endfunction

  // a + b + c + d + e, for a constant row e
  function automatic logic [WIDE-1:0] total5(input logic [WIDE-1:0] a, input logic [WIDE-1:0] b,
                                             input logic [WIDE-1:0] c, input logic [WIDE-1:0] d,
                                             input logic [WIDE-1:0] e);
    partial_t first;
    partial_t second;
    partial_t third;

    first = compress(a, b, c, 1'b0);
    second = compress(first.sum, first.carry, d, 1'b0);
    third = compress(second.sum, second.carry, e, 1'b0);
    return third.sum + third.carry;
  endfunction

  // value times a sign of +-1, shifted left; a negated row is inverted, and its +1 is counted by the caller
  function automatic logic [WIDE-1:0] row(input int sign, input logic signed [21:0] value, input int amount);
    logic [WIDE-1:0] shifted;

    shifted = WIDE'(value) << amount;
    return (sign > 0) ? shifted : ~shifted;
  endfunction

  // stage 1: quarter turn, iteration 0, iteration 1
  // The quarter turn and iteration 0 give x1 = a x + b y and y1 = c x + e y,
  // with the signs set by the quadrant, and both outcomes of iteration 1 are
  // summed for every quadrant.
  localparam int SIGN_A [4] = '{1, 1, -1, -1};
  localparam int SIGN_B [4] = '{1, -1, 1, -1};
  localparam int SIGN_C [4] = '{-1, 1, -1, 1};
  localparam int SIGN_E [4] = '{1, 1, -1, -1};
  localparam logic signed [16:0] QUADRANT_BASE [4] = '{17'sd8192, -17'sd8192, 17'sd24576, -17'sd24576};

  logic [1:0]         quadrant;
  logic [3:0]         first_sign;
  logic signed [21:0] first_x [4][2];
  logic signed [21:0] first_y [4][2];

  assign quadrant = {x[0][21], y[0][21]};

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    localparam int A = SIGN_A[q];
    localparam int B = SIGN_B[q];
    localparam int C = SIGN_C[q];
    localparam int E = SIGN_E[q];

    // only the sign of y1 is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] y1;
    /* verilator lint_on UNUSEDSIGNAL */

    assign y1 = 22'(row(C, x[0], 0)) + 22'(row(E, y[0], 0)) + 22'(int'(C < 0) + int'(E < 0));
    assign first_sign[q] = !y1[21];

    // d = 0 for y1 >= 0; 2 x1 + d y1 and 2 y1 - d x1, with the +1s of the
    // negated rows and the rounding of a subtracted floor in a constant row
    for (genvar d = 0; d < 2; d++) begin : g_direction
      localparam int S = d ? -1 : 1;
      localparam int X_LIFT = int'(A < 0) + int'(B < 0) + int'(S * C < 0) + int'(S * E < 0) + int'(S < 0);
      localparam int Y_LIFT = int'(C < 0) + int'(E < 0) + int'(S * A > 0) + int'(S * B > 0) + int'(S > 0);

      /* verilator lint_off UNUSEDSIGNAL */
      logic [WIDE-1:0] x_numerator;
      logic [WIDE-1:0] y_numerator;
      /* verilator lint_on UNUSEDSIGNAL */

      assign x_numerator = total5(row(A, x[0], 1), row(B, y[0], 1), row(S * C, x[0], 0), row(S * E, y[0], 0),
                                  WIDE'(X_LIFT));
      assign y_numerator = total5(row(C, x[0], 1), row(E, y[0], 1), row(-S * A, x[0], 0), row(-S * B, y[0], 0),
                                  WIDE'(Y_LIFT));
      assign first_x[q][d] = x_numerator[22:1];
      assign first_y[q][d] = y_numerator[22:1];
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
    localparam int ROUND = (1 << SECOND) - 1;

    logic signed [21:0]  x_part;
    logic signed [21:0]  y_part;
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

    // f = 1 is the case y < 0, o = 1 a middle y >= 0
    for (genvar f = 0; f < 2; f++) begin : g_flip
      localparam int D0 = f ? -1 : 1;

      // only the sign of mid_y is used
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [21:0] mid_y;
      /* verilator lint_on UNUSEDSIGNAL */
      logic signed [21:0] sum_x [2];
      logic signed [21:0] sum_y [2];

      assign mid_y = y[k] + 22'(row(-D0, x_part, 0)) + 22'(D0 > 0);
      assign odd[f] = !mid_y[21];

      for (genvar o = 0; o < 2; o++) begin : g_odd
        localparam int D1 = o ? 1 : -1;
        localparam int X_LIFT = int'(D0 < 0) + int'(D1 < 0) + int'(D1 * D0 > 0) + (D1 < 0 ? ROUND : 0);
        localparam int Y_LIFT = int'(D0 > 0) + int'(D1 > 0) + int'(D1 * D0 > 0) + (D1 > 0 ? ROUND : 0);

        /* verilator lint_off UNUSEDSIGNAL */
        logic [WIDE-1:0] x_numerator;
        logic [WIDE-1:0] y_numerator;
        /* verilator lint_on UNUSEDSIGNAL */

        // the constant fills the free low bits of the first row, and the rest rides in the carry rows
        localparam int X_LOW = (X_LIFT > ROUND) ? ROUND : X_LIFT;
        localparam int Y_LOW = (Y_LIFT > ROUND) ? ROUND : Y_LIFT;

        assign x_numerator = total(row(1, x[k], SECOND) | WIDE'(X_LOW), row(D0, y_part, SECOND),
                                   row(D1, y[k], 0), row(-D1 * D0, x_part, 0), 2'(X_LIFT - X_LOW));
        assign y_numerator = total(row(1, y[k], SECOND) | WIDE'(Y_LOW), row(-D0, x_part, SECOND),
                                   row(-D1, x[k], 0), row(-D1 * D0, y_part, 0), 2'(Y_LIFT - Y_LOW));
        assign sum_x[o] = x_numerator[SECOND+21:SECOND];
        assign sum_y[o] = y_numerator[SECOND+21:SECOND];

        // angles for every sign outcome; the last stage adds iteration 14
        for (genvar l = 0; l < 2; l++) begin : g_last
          localparam logic signed [16:0] OFFSET = ((f == 0) ? STEP[FIRST] : -STEP[FIRST])
                                                + ((o == 1) ? STEP[SECOND] : -STEP[SECOND])
                                                + ((k < 6) ? 17'sd0 : ((l == 1) ? STEP[14] : -STEP[14]));

          assign z_candidate[f][o][l] = z[k] + OFFSET;
        end
      end

      assign x_choice[f] = sum_x[odd[f]];
      assign y_choice[f] = sum_y[odd[f]];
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
