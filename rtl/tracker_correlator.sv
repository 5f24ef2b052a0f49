// Pilot correlation and differential product
//
// Each derotated pilot sample is multiplied by its pilot on two 16x16
// multipliers, the real products in the first cycle and the imaginary ones in
// the next, and added into the accumulator of its user and antenna. On the
// last instant of a window each antenna's C is multiplied by the conjugate of
// the previous window's C, the real part of C first, so antennas 0 to 2 are
// summed into D while antenna 3 is still arriving.
module tracker_correlator (
  input  logic               clk,
  input  logic               rst,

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
  output logic        [54:0] magnitude,
  output logic               busy
);

  // stage n holds the sample n cycles after it arrived
  logic [5:1] stage_valid;
  logic [1:0] stage_user [1:5];
  logic [1:0] stage_antenna [1:5];
  logic       stage_first;
  logic [5:1] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_last <= '0;
      d_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:1], in_valid & in_pilot};
      stage_last <= {stage_last[4:1], in_valid & in_pilot & in_last};
      d_valid <= stage_last[5] & (stage_antenna[5] == 2'd3);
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

  // multiplier operands, real pair then imaginary pair
  logic signed [15:0] operand_a1;
  logic signed [15:0] operand_b1;
  logic signed [15:0] operand_a2;
  logic signed [15:0] operand_b2;
  logic signed [31:0] product1;
  logic signed [31:0] product2;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      operand_a1 <= in_i;
      operand_b1 <= pilot_now[15:0];
      operand_a2 <= in_q;
      operand_b2 <= pilot_now[31:16];
    end else begin
      operand_a1 <= held_q;
      operand_b1 <= pilot[15:0];
      operand_a2 <= held_i;
      operand_b2 <= pilot[31:16];
    end
  end

  always_ff @(posedge clk) begin
    product1 <= operand_a1 * operand_b1;
    product2 <= operand_a2 * operand_b2;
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

  // the rounding constant fills the low bits below the accumulator
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [41:0] total_re;
  logic signed [40:0] total_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [26:0] value;

  assign total_re = $signed({sum_re, 15'h4000}) + 42'(product1) + 42'(product2);
  assign total_im = $signed({sum_im, 15'h4000}) + 41'(product1) - 41'(product2);

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      accumulator_re[entry[2]] <= total_re[41:15];
      value <= total_re[41:15];
    end else if (stage_valid[3]) begin
      accumulator_im[entry[3]] <= total_im[40:15];
      value <= 27'($signed(total_im[40:15]));
    end
  end

  // previous C as operand halves, real first, then swapped for the imaginary part
  logic signed [26:0] reference_re;
  logic signed [25:0] reference_im;
  logic signed [13:0] part [4];

  assign reference_re = previous_re[entry[2]];
  assign reference_im = previous_im[entry[2]];

  always_ff @(posedge clk) begin
    if (stage_last[2]) begin
      part[0] <= 14'({1'b0, reference_re[12:0]});
      part[1] <= reference_re[26:13];
      part[2] <= 14'({1'b0, reference_im[12:0]});
      part[3] <= 14'($signed(reference_im[25:13]));
    end else if (stage_last[3]) begin
      part[0] <= part[2];
      part[1] <= part[3];
      part[2] <= part[0];
      part[3] <= part[1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_last[3] & store_enable[stage_user[3]]) begin
      previous_re[entry[3]] <= value;
    end
    if (stage_last[4] & store_enable[stage_user[4]]) begin
      previous_im[entry[4]] <= value[25:0];
    end
  end

  // differential products, split at bit 13 of the previous C
  logic signed [40:0] differential [4];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) differential[n] <= value * part[n];
  end

  // D, and the magnitude for the normalization
  logic signed [54:0] base_re;
  logic signed [54:0] base_im;
  logic signed [54:0] next_re;
  logic signed [54:0] next_im;
  logic signed [54:0] negative_re;
  logic signed [54:0] negative_im;

  assign base_re = (stage_antenna[4] == 2'd0) ? '0 : d_re;
  assign base_im = (stage_antenna[4] == 2'd0) ? '0 : d_im;

  always_comb begin
    if (stage_last[4]) begin
      next_re = base_re + 55'(differential[0]) + (55'(differential[1]) <<< 13);
      next_im = base_im - 55'(differential[2]) - (55'(differential[3]) <<< 13);
    end else begin
      next_re = d_re + 55'(differential[0]) + (55'(differential[1]) <<< 13);
      next_im = d_im + 55'(differential[2]) + (55'(differential[3]) <<< 13);
    end
  end

  // the negations are separate adders so the magnitude needs no extra cycle
  assign negative_re = ~d_re + ~55'(differential[0]) + ~(55'(differential[1]) <<< 13) + 55'sd3;
  assign negative_im = ~d_im + ~55'(differential[2]) + ~(55'(differential[3]) <<< 13) + 55'sd3;

  always_ff @(posedge clk) begin
    if (stage_last[4] | stage_last[5]) begin
      d_re <= next_re;
      d_im <= next_im;
    end
    if (stage_last[5]) begin
      magnitude <= (next_re[54] ? negative_re : next_re) | (next_im[54] ? negative_im : next_im);
    end
  end

endmodule
