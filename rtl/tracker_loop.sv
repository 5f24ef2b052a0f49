// Loop filter and ratio for one window at a time
//
// Two 25x18 multipliers serve the whole window. While the CORDIC runs they
// form SK = S * Ksum and S * I for Rbase. They then multiply SK by the angle
// before the CORDIC's last three steps (its partial angle), and a cycle later
// theta by Ki and Ksum. The missing steps and the wrap at +-pi are added to
// theta * SK as exact correction terms. New I, f and r are registered here, so
// the register update in the tracker is a plain load.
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
  logic [10:0] step;
  logic [1:0]  user [11];

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[9:0], start};
    end
  end

  always_ff @(posedge clk) begin
    user[0] <= start_user;
    for (int n = 1; n < 11; n++) user[n] <= user[n-1];
  end

  assign busy = |step;
  assign result = step[10];
  assign result_user = user[10];

  // window operands; the multipliers start a cycle after the window so their
  // last use, theta * Ksum, still ends before the next window's first
  logic        [15:0] kp;
  logic        [15:0] ki;
  logic        [16:0] window_ksum;
  logic        [15:0] window_ki;

  assign kp = user_kp[16*start_user +: 16];
  assign ki = user_ki[16*start_user +: 16];

  always_ff @(posedge clk) begin
    if (start) begin
      window_ksum <= kp + ki;
      window_ki <= ki;
    end
  end

  logic        [23:0] scale;
  logic        [15:0] integrator_low;
  logic        [15:0] integrator_high;

  assign scale = user_scale[24*user[0] +: 24];
  assign integrator_low = user_integrator[32*user[0] +: 16];
  assign integrator_high = user_integrator[32*user[1]+16 +: 16];

  // multiplier operands
  logic signed [24:0] operand_a1;
  logic signed [17:0] operand_b1;
  logic signed [24:0] operand_a2;
  logic signed [17:0] operand_b2;
  logic        [40:0] sk;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      operand_a1 <= 25'(scale);
      operand_b1 <= 18'(window_ksum);
      operand_a2 <= 25'(scale);
      operand_b2 <= 18'(integrator_low);
    end else if (step[1]) begin
      operand_b1 <= 18'($signed(integrator_high));
    end else if (angle_partial_valid) begin
      operand_a1 <= 25'(sk[23:0]);
      operand_b1 <= 18'(angle_partial);
      operand_a2 <= 25'(sk[40:24]);
      operand_b2 <= 18'(angle_partial);
    end else if (theta_valid) begin
      operand_a1 <= 25'(window_ki);
      operand_b1 <= 18'(theta);
      operand_a2 <= 25'(window_ksum);
      operand_b2 <= 18'(theta);
    end
  end

  logic signed [42:0] product1;
  logic signed [42:0] product2;

  always_ff @(posedge clk) begin
    product1 <= operand_a1 * operand_b1;
    product2 <= operand_a2 * operand_b2;
  end

  // Rbase and the multiples of SK
  logic signed [32:0] rbase;
  logic        [43:0] sk3;
  logic        [43:0] sk5;
  logic signed [56:0] scaled_integrator;

  assign scaled_integrator = (57'(product1) <<< 16) + 57'(product2);

  always_ff @(posedge clk) begin
    if (step[2]) begin
      sk <= product1[40:0];
    end
    if (step[3]) begin
      rbase <= 33'sd1073741824 - 33'(scaled_integrator >>> 24);
      sk3 <= 44'(sk) + 44'({sk, 1'b0});
      sk5 <= 44'(sk) + 44'({sk, 2'b0});
    end
  end

  // theta * SK from the partial angle, corrected by the last steps and the wrap
  logic        [43:0] delta_magnitude;
  logic               delta_negative;
  logic        [56:0] wrap_term;
  logic signed [59:0] ratio_product;

  always_comb begin
    delta_negative = delta < 0;
    unique case (delta_negative ? -delta : delta)
      4'sd1: delta_magnitude = 44'(sk);
      4'sd3: delta_magnitude = sk3;
      4'sd5: delta_magnitude = sk5;
      default: delta_magnitude = '0;
    endcase
    wrap_term = {sk, 16'd0};
  end

  always_ff @(posedge clk) begin
    if (step[8]) begin
      ratio_product <= 60'(product1) + (60'(product2) <<< 24)
                     + (delta_negative ? ~60'(delta_magnitude) : 60'(delta_magnitude)) + 60'(delta_negative)
                     + (wrap == 2'sd1 ? ~60'(wrap_term) : (wrap == -2'sd1 ? 60'(wrap_term) : 60'd0))
                     + 60'(wrap == 2'sd1);
    end
  end

  // new I, f and r, registered for the tracker's update
  logic signed [32:0] current;
  logic signed [32:0] freq_sum;
  logic signed [32:0] integrator_sum;
  logic signed [34:0] ratio_sum;

  assign current = 33'($signed(user_integrator[32*user[9] +: 32]));
  assign freq_sum = current + 33'(product2 >>> 4);
  assign integrator_sum = current + 33'(product1 >>> 4);
  assign ratio_sum = 35'(rbase) - 35'(ratio_product >>> 28);

  always_ff @(posedge clk) begin
    if (step[9]) begin
      if (freq_sum > 33'sd2147483647) begin
        freq_new <= 32'sh7FFFFFFF;
      end else if (freq_sum < -33'sd2147483648) begin
        freq_new <= 32'sh80000000;
      end else begin
        freq_new <= freq_sum[31:0];
      end

      if (integrator_sum > 33'sd2147483647) begin
        integrator_new <= 32'sh7FFFFFFF;
      end else if (integrator_sum < -33'sd2147483648) begin
        integrator_new <= 32'sh80000000;
      end else begin
        integrator_new <= integrator_sum[31:0];
      end

      if (ratio_sum < 35'sd536870912) begin
        ratio_new <= 32'd536870912;
      end else if (ratio_sum > 35'sd1610612736) begin
        ratio_new <= 32'd1610612736;
      end else begin
        ratio_new <= ratio_sum[31:0];
      end
    end
  end

endmodule
