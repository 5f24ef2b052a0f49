// Loop filter and ratio for one window at a time
//
// Two 25x18 multipliers serve the whole window. While the CORDIC runs they
// form SK = S * Ksum and S * I for Rbase. They then multiply SK by the angle
// before the CORDIC's last three steps (its partial angle), and a cycle later
// theta by Ki and Ksum. The missing steps and the wrap at +-pi are added to
// theta * SK as exact correction terms. The sums for the new I, f and r are
// registered here and saturated on their way into the user's registers.
module tracker_loop (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic [1:0]         start_user,
  input  logic [95:0]        user_scale,
  input  logic [127:0]       user_integrator,
  input  logic [63:0]        user_kp,
  input  logic [63:0]        user_ki,

  input  logic signed [16:0] angle_partial,
  input  logic               angle_partial_valid,
  input  logic signed [15:0] theta,
  input  logic               theta_valid,
  input  logic signed [3:0]  delta,
  input  logic signed [1:0]  wrap,

  output logic               result,
  output logic [1:0]         result_user,
  output logic signed [31:0] integrator_new,
  output logic signed [31:0] freq_new,
  output logic        [31:0] ratio_new,
  output logic               busy
);

  // schedule, step[n] is n + 1 cycles after start
  logic [11:0] step;
  logic [1:0]  user [12];

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[10:0], start};
    end
  end

  always_ff @(posedge clk) begin
    user[0] <= start_user;
    for (int n = 1; n < 12; n++) user[n] <= user[n-1];
  end

  assign busy = |step;
  assign result = step[11];
  assign result_user = user[11];

  // window operands; the multipliers start two cycles after the window so
  // their last use, theta * Ksum, still ends before the next window's first
  logic        [15:0] kp;
  logic        [15:0] ki;
  logic        [16:0] window_ksum;
  logic        [15:0] window_ki;

  assign kp = user_kp[16*user[0] +: 16];
  assign ki = user_ki[16*user[0] +: 16];

  always_ff @(posedge clk) begin
    if (step[0]) begin
      window_ksum <= kp + ki;
      window_ki <= ki;
    end
  end

  // S and both halves of I are read in the one cycle of step[1], so a FREQ
  // write between the two multiplier loads cannot mix two values of I; the
  // upper half waits here for the first multiplier
  logic        [23:0] scale;
  logic        [15:0] integrator_low;
  logic        [15:0] integrator_high;
  logic        [15:0] integrator_high_held;

  assign scale = user_scale[24*user[1] +: 24];
  assign integrator_low = user_integrator[32*user[1] +: 16];
  assign integrator_high = user_integrator[32*user[1]+16 +: 16];

  always_ff @(posedge clk) begin
    if (step[1]) begin
      integrator_high_held <= integrator_high;
    end
  end

  // multiplier operands, the second operand as radix-4 Booth digits
  typedef struct packed {
    logic [8:0] negative;
    logic [8:0] one;
    logic [8:0] two;
  } digits_t;

  function automatic digits_t encode(input logic [17:0] multiplier);
    logic [18:0] bits;
    digits_t     digits;

    bits = {multiplier, 1'b0};
    for (int j = 0; j < 9; j++) begin
      digits.negative[j] = bits[2*j+2];
      digits.one[j] = bits[2*j+1] ^ bits[2*j];
      digits.two[j] = (bits[2*j+2] & !bits[2*j+1] & !bits[2*j]) | (!bits[2*j+2] & bits[2*j+1] & bits[2*j]);
    end
    return digits;
  endfunction

  logic signed [24:0] operand_a1;
  logic signed [24:0] operand_a2;
  digits_t            operand_b1;
  digits_t            operand_b2;
  logic        [40:0] sk;

  always_ff @(posedge clk) begin
    if (step[1]) begin
      operand_a1 <= 25'(scale);
      operand_b1 <= encode(18'(window_ksum));
      operand_a2 <= 25'(scale);
      operand_b2 <= encode(18'(integrator_low));
    end else if (step[2]) begin
      operand_b1 <= encode(18'($signed(integrator_high_held)));
    end else if (angle_partial_valid) begin
      operand_a1 <= 25'(sk[23:0]);
      operand_b1 <= encode(18'(angle_partial));
      operand_a2 <= 25'(sk[40:24]);
      operand_b2 <= encode(18'(angle_partial));
    end else if (theta_valid) begin
      operand_a1 <= 25'(window_ki);
      operand_b1 <= encode(18'(theta));
      operand_a2 <= 25'(window_ksum);
      operand_b2 <= encode(18'(theta));
    end
  end

  // Products leave the cycle as a sum and a carry row, and each user adds
  // them in its own sum. The rows are exact modulo 2^60, which covers every
  // bit the sums use.
  typedef struct packed {
    logic [59:0] carry;
    logic [59:0] sum;
  } partial_t;

  function automatic partial_t compress(input logic [59:0] a, input logic [59:0] b, input logic [59:0] c,
                                        input logic low);
    partial_t reduced;

    reduced.sum = a ^ b ^ c;
    reduced.carry = {(a[58:0] & b[58:0]) | (a[58:0] & c[58:0]) | (b[58:0] & c[58:0]), low};
    return reduced;
  endfunction

  // carry-select add of the two rows: the halves add side by side, and the
  // low half's carry picks the upper sum
  function automatic logic [59:0] add(input partial_t rows);
    logic [30:0] low;
    logic [29:0] high_zero;
    logic [29:0] high_one;

    low = {1'b0, rows.sum[29:0]} + {1'b0, rows.carry[29:0]};
    high_zero = rows.sum[59:30] + rows.carry[59:30];
    high_one = rows.sum[59:30] + rows.carry[59:30] + 30'(1'b1);
    return {low[30] ? high_one : high_zero, low[29:0]};
  endfunction

  // two extra rows join a level later, after the select that forms them
  function automatic partial_t multiply(input logic signed [24:0] multiplicand, input digits_t digits,
                                        input logic [59:0] extra1, input logic [59:0] extra2);
    logic signed [25:0] picked;
    logic [59:0]        row [10];
    partial_t           level1 [3];
    partial_t           level2 [3];
    partial_t           level3 [2];
    partial_t           level4;

    // a negated row is inverted, and its +1 rides in the free low bits of the next row
    for (int j = 0; j < 9; j++) begin
      picked = digits.one[j] ? 26'(multiplicand) : (digits.two[j] ? 26'(multiplicand) <<< 1 : 26'sd0);
      picked = picked ^ {26{digits.negative[j]}};
      row[j] = 60'(picked) << (2 * j);
      if (j > 0) begin
        row[j][2*j - 2] = digits.negative[j-1];
      end
    end
    row[9] = 60'(digits.negative[8]) << 16;

    level1[0] = compress(row[0], row[1], row[2], 1'b0);
    level1[1] = compress(row[3], row[4], row[5], 1'b0);
    level1[2] = compress(row[6], row[7], row[8], 1'b0);
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum, 1'b0);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry, 1'b0);
    level2[2] = compress(row[9], extra1, extra2, 1'b0);
    level3[0] = compress(level2[0].sum, level2[0].carry, level2[1].sum, 1'b0);
    level3[1] = compress(level2[1].carry, level2[2].sum, level2[2].carry, 1'b0);
    level4 = compress(level3[0].sum, level3[0].carry, level3[1].sum, 1'b0);
    return compress(level4.sum, level4.carry, level3[1].carry, 1'b0);
  endfunction

  partial_t    product1;
  partial_t    product2;
  logic [59:0] delta_row;
  logic [59:0] wrap_row;

  always_ff @(posedge clk) begin
    product1 <= multiply(operand_a1, operand_b1, delta_row, wrap_row);
    product2 <= multiply(operand_a2, operand_b2, '0, '0);
  end

  // Rbase and the multiples of SK
  // Rbase is 2^30 less S * I >>> 24, rounded down, which is the top of
  // 2^54 + 2^24 - 1 - S * I. The four negated rows bring a +1 each.
  localparam logic [59:0] RBASE_OFFSET = (60'd1 << 54) + (60'd1 << 24) + 60'd3;

  logic signed [32:0] rbase;
  logic        [43:0] sk3;
  logic        [43:0] sk5;
  partial_t           rbase_level1;
  partial_t           rbase_level2;
  partial_t           rbase_level3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [59:0] rbase_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rbase_level1 = compress(~(product1.sum << 16), ~(product1.carry << 16), ~product2.sum, 1'b0);
  assign rbase_level2 = compress(rbase_level1.sum, rbase_level1.carry, ~product2.carry, 1'b0);
  assign rbase_level3 = compress(rbase_level2.sum, rbase_level2.carry, RBASE_OFFSET, 1'b0);
  assign rbase_total = add(rbase_level3);

  always_ff @(posedge clk) begin
    if (step[3]) begin
      sk <= 41'(add(product1));
    end
    if (step[4]) begin
      rbase <= rbase_total[56:24];
      sk3 <= 44'(sk) + 44'({sk, 1'b0});
      sk5 <= 44'(sk) + 44'({sk, 2'b0});
    end
  end

  // theta * SK from the partial angle, corrected by the last steps and the wrap
  // The correction rows join the tree of z6 * SK[23:0] in the cycle the
  // delta is known. A negated row is inverted, and its +1 sits in the free
  // low bits of a shifted product row.
  logic        [43:0] delta_magnitude;
  logic               delta_negative;
  logic               wrap_negative;
  partial_t           ratio_level1;
  partial_t           ratio_level2;
  logic signed [59:0] ratio_product;

  always_comb begin
    unique case (delta)
      4'sd1, -4'sd1: delta_magnitude = 44'(sk);
      4'sd3, -4'sd3: delta_magnitude = sk3;
      4'sd5, -4'sd5: delta_magnitude = sk5;
      default: delta_magnitude = '0;
    endcase
    delta_row = '0;
    wrap_row = '0;
    if (step[8]) begin
      delta_row = delta[3] ? ~60'(delta_magnitude) : 60'(delta_magnitude);
      unique case (wrap)
        2'sd1: wrap_row = ~60'({sk, 16'd0});
        -2'sd1: wrap_row = 60'({sk, 16'd0});
        default: wrap_row = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step[8]) begin
      delta_negative <= delta[3];
      wrap_negative <= wrap == 2'sd1;
    end
  end

  assign ratio_level1 = compress(product1.sum, product1.carry, (product2.sum << 24) | 60'(delta_negative), 1'b0);
  assign ratio_level2 = compress(ratio_level1.sum, ratio_level1.carry, (product2.carry << 24) | 60'(wrap_negative), 1'b0);

  always_ff @(posedge clk) begin
    if (step[9]) begin
      ratio_product <= add(ratio_level2);
    end
  end

  // sums for the new I, f and r
  logic signed [32:0] current;
  logic signed [32:0] freq_sum;
  logic signed [32:0] integrator_sum;
  partial_t           freq_rows;
  partial_t           integrator_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [36:0] freq_total;
  logic        [36:0] integrator_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [34:0] ratio_sum;

  // a one-hot copy of user[10] keeps the select of I shallow
  logic [3:0]  current_select;
  logic [31:0] current_pick;

  always_ff @(posedge clk) begin
    current_select <= 4'b0001 << user[9];
  end

  always_comb begin
    current_pick = '0;
    for (int u = 0; u < 4; u++) begin
      current_pick = current_pick | (user_integrator[32*u +: 32] & {32{current_select[u]}});
    end
  end

  assign current = 33'($signed(current_pick));
  assign freq_rows = compress(60'({current, 4'd0}), product2.sum, product2.carry, 1'b0);
  assign integrator_rows = compress(60'({current, 4'd0}), product1.sum, product1.carry, 1'b0);
  assign freq_total = 37'(add(freq_rows));
  assign integrator_total = 37'(add(integrator_rows));
  assign freq_sum = freq_total[36:4];
  assign integrator_sum = integrator_total[36:4];
  assign ratio_sum = 35'(rbase) - 35'(ratio_product >>> 28);

  logic signed [32:0] freq_held;
  logic signed [32:0] integrator_held;
  logic signed [34:0] ratio_held;

  always_ff @(posedge clk) begin
    if (step[10]) begin
      freq_held <= freq_sum;
      integrator_held <= integrator_sum;
      ratio_held <= ratio_sum;
    end
  end

  // saturation on the way out; a sum outside 32 bits differs in its top two bits
  always_comb begin
    if (freq_held[32] != freq_held[31]) begin
      freq_new = freq_held[32] ? 32'sh80000000 : 32'sh7FFFFFFF;
    end else begin
      freq_new = freq_held[31:0];
    end

    if (integrator_held[32] != integrator_held[31]) begin
      integrator_new = integrator_held[32] ? 32'sh80000000 : 32'sh7FFFFFFF;
    end else begin
      integrator_new = integrator_held[31:0];
    end

    if (ratio_held < 35'sd536870912) begin
      ratio_new = 32'd536870912;
    end else if (ratio_held > 35'sd1610612736) begin
      ratio_new = 32'd1610612736;
    end else begin
      ratio_new = ratio_held[31:0];
    end
  end

endmodule
