// Polyphase analysis filterbank, four odd-stacked channels per antenna
//
// Each sample is rotated by -pi m / 4, and the branch history of its antenna is
// read from the history macro, shifted and written back one slot later from
// registers, so the macro output never feeds its own input within a cycle. T tap
// multipliers form the I products in one cycle and the Q products in the next,
// and the branch outputs of a block are kept per antenna until the branch 3
// sample completes the four-point DFT. A block leaves ten cycles after its last
// sample arrived.
module pfb
  import ulfe_pkg::TAPS;
  import ulfe_pkg::COEF_RESET;
  import ulfe_pkg::ADDR_COEF;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        slot_even,
  input  logic        sample_valid,
  input  logic [1:0]  sample_antenna,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        sample_strobe,
  input  logic        sample_restart,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ready,
  output logic [31:0] bus_rdata,
  output logic        block_valid,
  output logic [1:0]  block_antenna,
  output logic [63:0] block_i,
  output logic [63:0] block_q,
  output logic        block_frame,
  output logic        block_gap,
  output logic        saturation_event
);

  localparam int COEFS = 4 * TAPS;
  localparam int WORD_TAPS = (TAPS > 9) ? 8 : TAPS - 1;
  localparam int EXTRA_TAPS = (TAPS > 9) ? TAPS - 9 : 0;
  localparam int SUM_WIDTH = 32 + $clog2(TAPS);
  localparam int STAGES = 9;
  localparam logic signed [31:0] ROTATE_K = 32'sd23170;

  typedef struct packed {
    logic [1:0] antenna;
    logic [1:0] branch;
    logic       strobe;
    logic       restart;
  } tag_t;

  function automatic logic signed [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -20'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic clips16(input logic signed [19:0] value);
    return (value > 20'sd32767) || (value < -20'sd32768);
  endfunction

  // Rotated part before scaling: the sum of +-I and +-Q selected by r.
  // The negations fold into the adder as inverted operands and a carry of
  // one or two.
  function automatic logic signed [17:0] rotate_sum(input logic [2:0] r,
                                                    input logic signed [15:0] in_i,
                                                    input logic signed [15:0] in_q);
    logic use_i;
    logic use_q;
    logic neg_i;
    logic neg_q;
    logic signed [17:0] term_i;
    logic signed [17:0] term_q;
    logic [1:0] carry;

    use_i = (r != 3'd2) && (r != 3'd6);
    use_q = (r != 3'd0) && (r != 3'd4);
    neg_i = (r == 3'd3) || (r == 3'd4) || (r == 3'd5);
    neg_q = (r == 3'd5) || (r == 3'd6) || (r == 3'd7);
    term_i = use_i ? (18'(in_i) ^ {18{neg_i}}) : 18'sd0;
    term_q = use_q ? (18'(in_q) ^ {18{neg_q}}) : 18'sd0;
    carry = 2'(use_i && neg_i) + 2'(use_q && neg_q);
    return term_i + term_q + 18'(carry);
  endfunction

  // clock gate
  logic accept;
  logic unit_clk;
  logic unit_enable;
  logic coef_hit;
  logic [STAGES:1] stage_valid;

  assign accept = sample_valid && slot_even;
  assign unit_enable = rst || accept || (|stage_valid) || block_valid || saturation_event || coef_hit
                       || bus_ready;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // coefficient registers
  localparam int COEF_INDEX_WIDTH = $clog2(COEFS);
  localparam logic [15:0] COEF_LAST = ADDR_COEF + 16'(16 * TAPS - 4);

  logic [15:0]                 coef_offset;
  logic [COEF_INDEX_WIDTH-1:0] coef_index;
  logic                        coef_write;
  logic signed [15:0]          coef [COEFS];

  assign coef_offset = bus_addr - ADDR_COEF;
  assign coef_index = coef_offset[COEF_INDEX_WIDTH+1:2];
  assign coef_hit = bus_valid && (bus_addr >= ADDR_COEF) && (bus_addr <= COEF_LAST);
  assign coef_write = coef_hit && !bus_ready && bus_write;

  // One clock gate per coefficient takes the place of 16 load enables.
  for (genvar n = 0; n < COEFS; n++) begin : g_coef
    logic               coef_clk;
    logic signed [15:0] coef_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((coef_write && coef_index == COEF_INDEX_WIDTH'(n)) || rst),
      .test_enable (scan_en),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      if (rst) begin
        coef_value <= COEF_RESET[n];
      end else begin
        coef_value <= bus_wdata[15:0];
      end
    end

    assign coef[n] = coef_value;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      bus_ready <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ready <= coef_hit && !bus_ready;
      if (coef_hit && !bus_ready && !bus_write) begin
        bus_rdata <= {16'd0, coef[coef_index]};
      end else begin
        bus_rdata <= '0;
      end
    end
  end

  // sample positions
  logic [2:0] sample_count [4];
  logic [2:0] position;

  assign position = sample_restart ? 3'd0 : sample_count[sample_antenna];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      for (int a = 0; a < 4; a++) begin
        sample_count[a] <= '0;
      end
    end else if (accept) begin
      if (sample_restart) begin
        for (int a = 0; a < 4; a++) begin
          sample_count[a] <= '0;
        end
      end
      sample_count[sample_antenna] <= position + 3'd1;
    end
  end

  // pipeline tags
  tag_t stage_tag [1:STAGES];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], accept};
    end
  end

  always_ff @(posedge unit_clk) begin
    stage_tag[1] <= '{antenna: sample_antenna, branch: position[1:0], strobe: sample_strobe,
                      restart: sample_restart};
    for (int k = 2; k <= STAGES; k++) begin
      stage_tag[k] <= stage_tag[k-1];
    end
  end

  // input rotation
  logic signed [17:0] pre_i;
  logic signed [17:0] pre_q;
  logic               pre_odd;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;
  logic signed [17:0] scale_in;
  logic signed [31:0] scaled;
  logic signed [17:0] rotated;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic               x_clip;

  always_ff @(posedge unit_clk) begin
    if (accept) begin
      pre_i <= rotate_sum(position, sample_i, sample_q);
      pre_q <= rotate_sum(position + 3'd2, sample_i, sample_q);
      pre_odd <= position[0];
    end
  end

  // One constant multiplier serves I in stage 1 and Q in stage 2.
  assign scale_in = stage_valid[1] ? pre_i : pre_q;
  assign scaled = scale_in * ROTATE_K + 32'sd16384;
  assign rotated = pre_odd ? 18'($signed(scaled[31:15])) : scale_in;

  always_ff @(posedge unit_clk) begin
    if (stage_valid[1]) begin
      rotated_i <= rotated;
    end
    rotated_q <= rotated;
  end

  always_ff @(posedge unit_clk) begin
    if (stage_valid[3]) begin
      x_i <= sat16(20'(rotated_i));
      x_q <= sat16(20'(rotated_q));
    end
  end

  assign x_clip = stage_valid[3] && (clips16(20'(rotated_i)) || clips16(20'(rotated_q)));

  // history macro port
  // Reads go out in the even cycle of stage 2 and writes in the odd cycle of
  // stage 5, both from registers. The written word comes from history_word, so
  // the late macro output only ever reaches a register.
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_read_data;
  logic [255:0] history_word;
  logic [15:0]  history_valid;
  logic [3:0]   read_slot;
  logic [3:0]   write_slot;
  logic         history_keep;

  assign read_slot = {stage_tag[3].antenna, stage_tag[3].branch};
  assign write_slot = {stage_tag[5].antenna, stage_tag[5].branch};
  assign history_keep = history_valid[read_slot] && !stage_tag[3].restart;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
    end else if (stage_valid[1]) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b0;
      ram_address <= {2'd0, stage_tag[1].antenna, stage_tag[1].branch};
    end else if (stage_valid[4]) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= {2'd0, stage_tag[4].antenna, stage_tag[4].branch};
    end else begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end
  end

  sram_64x256 u_history (
    .clk        (unit_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({history_word[223:0], x_q, x_i}),
    .read_data  (ram_read_data)
  );

  // A restart clears the valid bits as its own read returns. That edge is
  // also the write edge of the sample before it, and the clear wins.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      history_valid <= '0;
    end else if (stage_valid[3] && stage_tag[3].restart) begin
      history_valid <= '0;
    end else if (stage_valid[5]) begin
      history_valid[write_slot] <= 1'b1;
    end
  end

  logic history_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (stage_valid[3] || rst),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_word <= history_keep ? ram_read_data : '0;
  end

  // tap samples, taps 9 and up from flip-flops
  logic [31:0] tap_sample [TAPS];

  assign tap_sample[0] = {x_q, x_i};

  for (genvar t = 1; t <= WORD_TAPS; t++) begin : g_word_tap
    assign tap_sample[t] = history_word[32*(t-1) +: 32];
  end

  if (EXTRA_TAPS > 0) begin : g_extra
    logic [31:0] extra_store [16][EXTRA_TAPS];
    logic [31:0] extra_word [EXTRA_TAPS];

    always_ff @(posedge history_clk) begin
      for (int j = 0; j < EXTRA_TAPS; j++) begin
        extra_word[j] <= history_keep ? extra_store[read_slot][j] : '0;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (stage_valid[5]) begin
        extra_store[write_slot][0] <= history_word[255:224];
        for (int j = 1; j < EXTRA_TAPS; j++) begin
          extra_store[write_slot][j] <= extra_word[j-1];
        end
      end
    end

    for (genvar t = 9; t < TAPS; t++) begin : g_extra_tap
      assign tap_sample[t] = extra_word[t-9];
    end
  end

  // tap products, I in stage 4 to 5 and Q in stage 5 to 6
  logic [1:0]         coef_branch;
  logic signed [15:0] operand_data [TAPS];
  logic signed [15:0] operand_coef [TAPS];
  logic signed [31:0] product [TAPS];

  assign coef_branch = stage_valid[4] ? stage_tag[4].branch : stage_tag[5].branch;

  always_ff @(posedge unit_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      operand_data[t] <= stage_valid[5] ? tap_sample[t][31:16] : tap_sample[t][15:0];
      case (coef_branch)
        2'd0:    operand_coef[t] <= coef[4*t + 3];
        2'd1:    operand_coef[t] <= coef[4*t + 2];
        2'd2:    operand_coef[t] <= coef[4*t + 1];
        default: operand_coef[t] <= coef[4*t];
      endcase
      product[t] <= operand_coef[t] * operand_data[t];
    end
  end

  // branch sum
  logic signed [SUM_WIDTH-1:0] sum_total;
  logic signed [SUM_WIDTH-1:0] branch_sum;
  logic signed [15:0]          branch_out;
  logic signed [15:0]          branch_prev;
  logic                        branch_clip;

  always_comb begin
    sum_total = SUM_WIDTH'(16384);
    for (int t = 0; t < TAPS; t++) begin
      sum_total = sum_total + SUM_WIDTH'(product[t]);
    end
  end

  always_ff @(posedge unit_clk) begin
    branch_sum <= sum_total;
    branch_out <= sat16(20'(branch_sum >>> 15));
    branch_prev <= branch_out;
  end

  assign branch_clip = (stage_valid[7] || stage_valid[8]) && clips16(20'(branch_sum >>> 15));

  // block assembly
  // Branch 0 is kept until branch 2 arrives, then replaced by the sum and
  // difference of branches 0 and 2, which is all the DFT needs of them.
  logic [1:0]         last_antenna;
  logic [1:0]         last_branch;
  logic signed [15:0] v_i;
  logic signed [15:0] v_q;
  logic signed [16:0] even_sum_i [4];
  logic signed [16:0] even_sum_q [4];
  logic signed [16:0] even_diff_i [4];
  logic signed [16:0] even_diff_q [4];
  logic signed [15:0] odd_i [4];
  logic signed [15:0] odd_q [4];
  logic [3:0]         frame_start;
  logic               gap_pending;

  assign last_antenna = stage_tag[9].antenna;
  assign last_branch = stage_tag[9].branch;
  assign v_i = branch_prev;
  assign v_q = branch_out;

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic even_clk;
    logic odd_clk;
    logic here;

    assign here = stage_valid[9] && last_antenna == 2'(a);

    clock_gate u_even_gate (
      .clk         (clk),
      .enable      ((here && !last_branch[0]) || rst),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    clock_gate u_odd_gate (
      .clk         (clk),
      .enable      ((here && last_branch == 2'd1) || rst),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    // Branch 0 loads v0 into the sum; the difference is filled in by branch 2.
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    logic signed [16:0] diff_i;
    logic signed [16:0] diff_q;
    logic signed [15:0] one_i;
    logic signed [15:0] one_q;

    always_ff @(posedge even_clk) begin
      sum_i <= (last_branch[1] ? sum_i : 17'sd0) + 17'(v_i);
      sum_q <= (last_branch[1] ? sum_q : 17'sd0) + 17'(v_q);
      diff_i <= sum_i - 17'(v_i);
      diff_q <= sum_q - 17'(v_q);
    end

    always_ff @(posedge odd_clk) begin
      one_i <= v_i;
      one_q <= v_q;
    end

    assign even_sum_i[a] = sum_i;
    assign even_sum_q[a] = sum_q;
    assign even_diff_i[a] = diff_i;
    assign even_diff_q[a] = diff_q;
    assign odd_i[a] = one_i;
    assign odd_q[a] = one_q;

    always_ff @(posedge unit_clk) begin
      if (here && last_branch == 2'd0) begin
        frame_start[a] <= stage_tag[9].strobe;
      end
    end
  end

  // four-point DFT
  // With P = v3 + v1, M = v3 - v1, S = v0 + v2 and D = v0 - v2 the users are
  // y0 = P + S, y2 = P - S, y1 = M - jD and y3 = M + jD.
  logic signed [17:0] user_i [4];
  logic signed [17:0] user_q [4];
  logic [3:0]         user_clip;

  always_comb begin
    logic signed [17:0] plus_i;
    logic signed [17:0] plus_q;
    logic signed [17:0] minus_i;
    logic signed [17:0] minus_q;

    plus_i = 18'(v_i) + 18'(odd_i[last_antenna]);
    plus_q = 18'(v_q) + 18'(odd_q[last_antenna]);
    minus_i = 18'(v_i) - 18'(odd_i[last_antenna]);
    minus_q = 18'(v_q) - 18'(odd_q[last_antenna]);
    user_i[0] = plus_i + 18'(even_sum_i[last_antenna]);
    user_q[0] = plus_q + 18'(even_sum_q[last_antenna]);
    user_i[2] = plus_i - 18'(even_sum_i[last_antenna]);
    user_q[2] = plus_q - 18'(even_sum_q[last_antenna]);
    user_i[1] = minus_i + 18'(even_diff_q[last_antenna]);
    user_q[1] = minus_q - 18'(even_diff_i[last_antenna]);
    user_i[3] = minus_i - 18'(even_diff_q[last_antenna]);
    user_q[3] = minus_q + 18'(even_diff_i[last_antenna]);
    for (int c = 0; c < 4; c++) begin
      user_clip[c] = clips16(20'(user_i[c])) || clips16(20'(user_q[c]));
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 4; c++) begin
      block_i[16*c +: 16] <= sat16(20'(user_i[c]));
      block_q[16*c +: 16] <= sat16(20'(user_q[c]));
    end
    block_antenna <= last_antenna;
    block_frame <= frame_start[last_antenna];
    block_gap <= gap_pending;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      gap_pending <= 1'b0;
      saturation_event <= 1'b0;
    end else begin
      block_valid <= stage_valid[9] && last_branch == 2'd3;
      if (stage_valid[9] && stage_tag[9].restart) begin
        gap_pending <= 1'b1;
      end else if (stage_valid[9] && last_branch == 2'd3) begin
        gap_pending <= 1'b0;
      end
      saturation_event <= x_clip || branch_clip || (stage_valid[9] && last_branch == 2'd3 && (|user_clip));
    end
  end

  // bits that no path reads
  logic unused_bits;

  assign unused_bits = ^{coef_offset[15:COEF_INDEX_WIDTH+2], coef_offset[1:0], bus_wdata[31:16], scaled[14:0],
                         history_word[255:224]};

endmodule
