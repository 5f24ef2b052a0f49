// Polyphase analysis filterbank, four odd-stacked channels per antenna
//
// Each sample is rotated by -pi m / 4, and the branch history of its antenna is
// read from the history macro, shifted and written back one slot later from
// registers, so the macro output never feeds its own input within a cycle. The
// tap products are Booth-encoded and kept in carry-save form until the branch
// sum, I in one cycle and Q in the next, and the four-point DFT runs on I and Q
// in turn once the branch 3 sample is in. A block leaves ten cycles after its
// last sample arrived.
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

  // Rotation selected by r as {use I, use Q, negate I, negate Q}
  function automatic logic [3:0] rotate_control(input logic [2:0] r);
    return {(r != 3'd2) && (r != 3'd6), (r != 3'd0) && (r != 3'd4), (r == 3'd3) || (r == 3'd4) || (r == 3'd5),
            (r == 3'd5) || (r == 3'd6) || (r == 3'd7)};
  endfunction

  // Rotated part before scaling: the sum of +-I and +-Q. The negations fold
  // into the adder as inverted operands and a carry of one or two.
  function automatic logic signed [17:0] rotate_sum(input logic [3:0] control,
                                                    input logic signed [15:0] in_i,
                                                    input logic signed [15:0] in_q);
    logic signed [17:0] term_i;
    logic signed [17:0] term_q;
    logic [1:0]         carry;

    term_i = control[3] ? (18'(in_i) ^ {18{control[1]}}) : 18'sd0;
    term_q = control[2] ? (18'(in_q) ^ {18{control[0]}}) : 18'sd0;
    carry = 2'(control[3] && control[1]) + 2'(control[2] && control[0]);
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

  // input registers
  // The rotation of the Q part waits in rotate_next and moves up after the
  // I part, so the adder sees its controls straight from a register.
  logic               input_clk;
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic               input_odd;
  logic [3:0]         rotate_now;
  logic [3:0]         rotate_next;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept || rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_i <= sample_i;
    input_q <= sample_q;
    input_odd <= position[0];
    rotate_next <= rotate_control(position + 3'd2);
  end

  always_ff @(posedge unit_clk) begin
    rotate_now <= accept ? rotate_control(position) : rotate_next;
  end

  // input rotation
  // One adder forms the rotated I in stage 1 and the rotated Q in stage 2,
  // and one scaler follows it in two steps: the products by K split into two
  // partial sums, then their sum, the rounding shift and the saturation.
  logic signed [17:0] pre;
  logic               pre_odd;
  logic signed [31:0] scale_high;
  logic signed [31:0] scale_low;
  logic signed [31:0] scaled;
  logic signed [16:0] rotated;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic               x_clip;

  always_ff @(posedge unit_clk) begin
    pre <= rotate_sum(rotate_now, input_i, input_q);
    pre_odd <= input_odd;
  end

  // K = 23170 = 2^14 + 2^13 - 2^11 + 2^9 + 2^7 + 2^1. An even position passes
  // pre * 2^15, which the rounding shift returns unchanged.
  always_ff @(posedge unit_clk) begin
    if (pre_odd) begin
      scale_high <= (32'(pre) <<< 14) + (32'(pre) <<< 13) - (32'(pre) <<< 11);
      scale_low <= (32'(pre) <<< 9) + (32'(pre) <<< 7) + (32'(pre) <<< 1) + 32'sd16384;
    end else begin
      scale_high <= 32'(pre) <<< 15;
      scale_low <= 32'sd16384;
    end
  end

  assign scaled = scale_high + scale_low;
  assign rotated = scaled[31:15];

  always_ff @(posedge unit_clk) begin
    if (stage_valid[3]) begin
      x_i <= sat16(20'(rotated));
    end
    if (stage_valid[4]) begin
      x_q <= sat16(20'(rotated));
    end
  end

  assign x_clip = (stage_valid[3] || stage_valid[4]) && clips16(20'(rotated));

  // history macro port
  // Reads go out in the even cycle of stage 2 and writes in the odd cycle of
  // stage 5, both from registers. The written word comes from history_word, so
  // the late macro output only ever reaches a register.
  localparam int HISTORY_BITS = 32 * WORD_TAPS;

  logic                    ram_enable;
  logic                    ram_write;
  logic [5:0]              ram_address;
  logic [255:0]            ram_read_data;
  logic [255:0]            ram_write_data;
  logic [HISTORY_BITS-1:0] history_word;
  logic [15:0]             history_valid;
  logic [3:0]              read_slot;
  logic [3:0]              write_slot;
  logic                    history_keep;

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

  // Below T = 9 the samples past tap T - 1 are never read again, so they are
  // written as zero and need no register.
  assign ram_write_data = 256'({history_word, x_q, x_i});

  sram_64x256 u_history (
    .clk        (unit_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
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
    history_word <= history_keep ? ram_read_data[HISTORY_BITS-1:0] : '0;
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

  // tap operands
  // The data word enters as its eight radix-4 Booth digits, I in stage 4 and
  // Q in stage 5, and the coefficients of the branch are taken once in stage 4.
  logic               coef_clk;
  logic [7:0]         digit_negative [TAPS];
  logic [7:0]         digit_one [TAPS];
  logic [7:0]         digit_two [TAPS];
  logic signed [15:0] operand_coef [TAPS];

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (stage_valid[4] || rst),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  logic [16:0] operand_bits [TAPS];

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      operand_bits[t] = {stage_valid[4] ? tap_sample[t][15:0] : tap_sample[t][31:16], 1'b0};
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      for (int j = 0; j < 8; j++) begin
        digit_negative[t][j] <= operand_bits[t][2*j+2];
        digit_one[t][j] <= operand_bits[t][2*j+1] ^ operand_bits[t][2*j];
        digit_two[t][j] <= (operand_bits[t][2*j+2] && !operand_bits[t][2*j+1] && !operand_bits[t][2*j])
                           || (!operand_bits[t][2*j+2] && operand_bits[t][2*j+1] && operand_bits[t][2*j]);
      end
    end
  end

  always_ff @(posedge coef_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      case (stage_tag[4].branch)
        2'd0:    operand_coef[t] <= coef[4*t + 3];
        2'd1:    operand_coef[t] <= coef[4*t + 2];
        2'd2:    operand_coef[t] <= coef[4*t + 1];
        default: operand_coef[t] <= coef[4*t];
      endcase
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

  // tap products, stage 5 for I and 6 for Q
  // A digit d times the coefficient is q + n, with q the selected multiple
  // with its bits inverted when n (negative) is set. Each q goes in with its
  // sign bit inverted, which adds 2^17 per digit, and the sum of these offsets
  // is taken back once in the branch sum. Every n sits in the two free bits
  // below the next digit's row, and the last one gets a row of its own.
  localparam int TAP_WIDTH = 33;
  localparam int TAP_ROWS = 9;
  localparam int TAP_LEVELS = tree_levels(TAP_ROWS);

  logic [TAP_WIDTH-1:0] tap_sum [TAPS];
  logic [TAP_WIDTH-1:0] tap_carry [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic signed [17:0]   multiple [8];
    logic [TAP_WIDTH-1:0] tree [TAP_LEVELS+1][TAP_ROWS] /* verilator split_var */;

    for (genvar j = 0; j < 8; j++) begin : g_digit
      logic signed [17:0] once;
      logic [17:0]        inverted;

      assign once = 18'(operand_coef[t]);
      assign multiple[j] = ({18{digit_one[t][j]}} & once) | ({18{digit_two[t][j]}} & (once <<< 1));
      assign inverted = multiple[j] ^ {18{digit_negative[t][j]}};

      if (j == 0) begin : g_first
        assign tree[0][j] = TAP_WIDTH'({~inverted[17], inverted[16:0]});
      end else begin : g_next
        assign tree[0][j] = (TAP_WIDTH'({~inverted[17], inverted[16:0]}) << (2*j))
                            | (TAP_WIDTH'(digit_negative[t][j-1]) << (2*j - 2));
      end
    end

    assign tree[0][8] = TAP_WIDTH'(digit_negative[t][7]) << 14;

    for (genvar l = 0; l < TAP_LEVELS; l++) begin : g_level
      localparam int COUNT = tree_rows(TAP_ROWS, l);
      localparam int GROUPS = COUNT / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [TAP_WIDTH-1:0] a;
        logic [TAP_WIDTH-1:0] b;
        logic [TAP_WIDTH-1:0] c;

        assign a = tree[l][3*g];
        assign b = tree[l][3*g+1];
        assign c = tree[l][3*g+2];
        assign tree[l+1][2*g] = a ^ b ^ c;
        assign tree[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
        assign tree[l+1][r-GROUPS] = tree[l][r];
      end

      for (genvar r = COUNT - GROUPS; r < TAP_ROWS; r++) begin : g_empty
        assign tree[l+1][r] = '0;
      end
    end

    always_ff @(posedge unit_clk) begin
      tap_sum[t] <= tree[TAP_LEVELS][0];
      tap_carry[t] <= tree[TAP_LEVELS][1];
    end
  end

  // branch sum, stage 6 for I and 7 for Q, then the carry-propagate add
  // The offset row holds the rounding constant less the Booth offsets of
  // every tap, modulo 2^SUM_WIDTH.
  localparam int SUM_ROWS = 2 * TAPS + 1;
  localparam int SUM_LEVELS = tree_levels(SUM_ROWS);
  localparam logic [SUM_WIDTH-1:0] SUM_OFFSET = SUM_WIDTH'(16384) - (SUM_WIDTH'(TAPS * 21845) << 17);

  logic [SUM_WIDTH-1:0] sum_tree [SUM_LEVELS+1][SUM_ROWS] /* verilator split_var */;
  logic [SUM_WIDTH-1:0] branch_sum;
  logic [SUM_WIDTH-1:0] branch_carry;
  logic signed [SUM_WIDTH-1:0] branch_total;
  logic signed [15:0]   branch_out;
  logic                 branch_clip;

  for (genvar t = 0; t < TAPS; t++) begin : g_sum_input
    assign sum_tree[0][2*t] = SUM_WIDTH'(tap_sum[t]);
    assign sum_tree[0][2*t+1] = SUM_WIDTH'(tap_carry[t]);
  end

  assign sum_tree[0][2*TAPS] = SUM_OFFSET;

  for (genvar l = 0; l < SUM_LEVELS; l++) begin : g_sum_level
    localparam int COUNT = tree_rows(SUM_ROWS, l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [SUM_WIDTH-1:0] a;
      logic [SUM_WIDTH-1:0] b;
      logic [SUM_WIDTH-1:0] c;

      assign a = sum_tree[l][3*g];
      assign b = sum_tree[l][3*g+1];
      assign c = sum_tree[l][3*g+2];
      assign sum_tree[l+1][2*g] = a ^ b ^ c;
      assign sum_tree[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign sum_tree[l+1][r-GROUPS] = sum_tree[l][r];
    end

    for (genvar r = COUNT - GROUPS; r < SUM_ROWS; r++) begin : g_empty
      assign sum_tree[l+1][r] = '0;
    end
  end

  always_ff @(posedge unit_clk) begin
    branch_sum <= sum_tree[SUM_LEVELS][0];
    branch_carry <= sum_tree[SUM_LEVELS][1];
  end

  assign branch_total = branch_sum + branch_carry;

  always_ff @(posedge unit_clk) begin
    branch_out <= sat16(20'(branch_total >>> 15));
  end

  assign branch_clip = (stage_valid[7] || stage_valid[8]) && clips16(20'(branch_total >>> 15));

  // four-point DFT and block assembly
  // With P = v3 + v1, M = v3 - v1, S = v0 + v2 and D = v0 - v2 the users are
  // y0 = P + S, y2 = P - S, y1 = M - jD and y3 = M + jD. Each antenna keeps
  // v1, S and N = -D, built by the same four adders as the users: branch 0
  // stores v0 as S, branch 1 stores v1, and branch 2 turns S into v0 + v2 and
  // stores v2 - v0 as N. The terms of the antenna are picked in stage 6 for I
  // and 7 for Q and combined in the next cycle, and v adds to them as it
  // leaves the branch sum: I in stage 8, Q in stage 9.
  logic [1:0]         last_antenna;
  logic [1:0]         last_branch;
  logic signed [16:0] stored_sum_i [4];
  logic signed [16:0] stored_sum_q [4];
  logic signed [16:0] stored_neg_i [4];
  logic signed [16:0] stored_neg_q [4];
  logic signed [15:0] stored_one_i [4];
  logic signed [15:0] stored_one_q [4];
  logic [3:0]         frame_start;
  logic               gap_pending;
  logic               pick_q;
  logic [1:0]         pick_antenna;
  logic [1:0]         pick_branch;
  logic signed [15:0] dft_odd;
  logic signed [16:0] dft_sum;
  logic signed [16:0] dft_cross;
  logic signed [17:0] term_plus;
  logic signed [17:0] term_minus;
  logic signed [17:0] term_up;
  logic signed [17:0] term_down;
  logic signed [17:0] user_plus;
  logic signed [17:0] user_minus;
  logic signed [17:0] user_up;
  logic signed [17:0] user_down;
  logic               user_clip;
  logic               block_i_clk;
  logic               block_q_clk;

  assign last_antenna = stage_tag[9].antenna;
  assign last_branch = stage_tag[9].branch;

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic here_i;
    logic here_q;
    logic even_i_clk;
    logic even_q_clk;
    logic odd_i_clk;
    logic odd_q_clk;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    logic signed [16:0] neg_i;
    logic signed [16:0] neg_q;
    logic signed [15:0] one_i;
    logic signed [15:0] one_q;

    assign here_i = stage_valid[8] && stage_tag[8].antenna == 2'(a);
    assign here_q = stage_valid[9] && last_antenna == 2'(a);

    clock_gate u_even_i_gate (
      .clk         (clk),
      .enable      ((here_i && !stage_tag[8].branch[0]) || rst),
      .test_enable (scan_en),
      .gated_clk   (even_i_clk)
    );

    clock_gate u_even_q_gate (
      .clk         (clk),
      .enable      ((here_q && !last_branch[0]) || rst),
      .test_enable (scan_en),
      .gated_clk   (even_q_clk)
    );

    clock_gate u_odd_i_gate (
      .clk         (clk),
      .enable      ((here_i && stage_tag[8].branch == 2'd1) || rst),
      .test_enable (scan_en),
      .gated_clk   (odd_i_clk)
    );

    clock_gate u_odd_q_gate (
      .clk         (clk),
      .enable      ((here_q && last_branch == 2'd1) || rst),
      .test_enable (scan_en),
      .gated_clk   (odd_q_clk)
    );

    always_ff @(posedge even_i_clk) begin
      sum_i <= user_plus[16:0];
      neg_i <= user_minus[16:0];
    end

    always_ff @(posedge even_q_clk) begin
      sum_q <= user_plus[16:0];
      neg_q <= user_minus[16:0];
    end

    always_ff @(posedge odd_i_clk) begin
      one_i <= branch_out;
    end

    always_ff @(posedge odd_q_clk) begin
      one_q <= branch_out;
    end

    assign stored_sum_i[a] = sum_i;
    assign stored_sum_q[a] = sum_q;
    assign stored_neg_i[a] = neg_i;
    assign stored_neg_q[a] = neg_q;
    assign stored_one_i[a] = one_i;
    assign stored_one_q[a] = one_q;

    always_ff @(posedge unit_clk) begin
      if (here_q && last_branch == 2'd0) begin
        frame_start[a] <= stage_tag[9].strobe;
      end
    end
  end

  // A branch 0 sample picks no terms, a branch 2 sample picks S alone.
  assign pick_q = stage_valid[7];
  assign pick_antenna = pick_q ? stage_tag[7].antenna : stage_tag[6].antenna;
  assign pick_branch = pick_q ? stage_tag[7].branch : stage_tag[6].branch;

  always_ff @(posedge unit_clk) begin
    if (pick_branch == 2'd3) begin
      dft_odd <= pick_q ? stored_one_q[pick_antenna] : stored_one_i[pick_antenna];
    end else begin
      dft_odd <= '0;
    end
    if (pick_branch[1]) begin
      dft_sum <= pick_q ? stored_sum_q[pick_antenna] : stored_sum_i[pick_antenna];
    end else begin
      dft_sum <= '0;
    end
    dft_cross <= pick_q ? stored_neg_i[pick_antenna] : stored_neg_q[pick_antenna];
  end

  // For I, y1 takes term_up and y3 term_down; for Q it is the other way round.
  always_ff @(posedge unit_clk) begin
    term_plus <= 18'(dft_odd) + 18'(dft_sum);
    term_minus <= 18'(dft_odd) - 18'(dft_sum);
    term_up <= -18'(dft_odd) - 18'(dft_cross);
    term_down <= 18'(dft_cross) - 18'(dft_odd);
  end

  assign user_plus = 18'(branch_out) + term_plus;
  assign user_minus = 18'(branch_out) + term_minus;
  assign user_up = 18'(branch_out) + term_up;
  assign user_down = 18'(branch_out) + term_down;
  assign user_clip = clips16(20'(user_plus)) || clips16(20'(user_minus)) || clips16(20'(user_up))
                     || clips16(20'(user_down));

  clock_gate u_block_i_gate (
    .clk         (clk),
    .enable      (stage_valid[8] || rst),
    .test_enable (scan_en),
    .gated_clk   (block_i_clk)
  );

  clock_gate u_block_q_gate (
    .clk         (clk),
    .enable      (stage_valid[9] || rst),
    .test_enable (scan_en),
    .gated_clk   (block_q_clk)
  );

  always_ff @(posedge block_i_clk) begin
    block_i[15:0] <= sat16(20'(user_plus));
    block_i[31:16] <= sat16(20'(user_up));
    block_i[47:32] <= sat16(20'(user_minus));
    block_i[63:48] <= sat16(20'(user_down));
  end

  always_ff @(posedge block_q_clk) begin
    block_q[15:0] <= sat16(20'(user_plus));
    block_q[31:16] <= sat16(20'(user_down));
    block_q[47:32] <= sat16(20'(user_minus));
    block_q[63:48] <= sat16(20'(user_up));
  end

  always_ff @(posedge unit_clk) begin
    block_antenna <= last_antenna;
    block_frame <= frame_start[last_antenna];
    block_gap <= gap_pending;
  end

  logic block_i_last;
  logic block_q_last;

  assign block_i_last = stage_valid[8] && stage_tag[8].branch == 2'd3;
  assign block_q_last = stage_valid[9] && last_branch == 2'd3;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      gap_pending <= 1'b0;
      saturation_event <= 1'b0;
    end else begin
      block_valid <= block_q_last;
      if (stage_valid[9] && stage_tag[9].restart) begin
        gap_pending <= 1'b1;
      end else if (block_q_last) begin
        gap_pending <= 1'b0;
      end
      saturation_event <= x_clip || branch_clip || ((block_i_last || block_q_last) && user_clip);
    end
  end

  // bits that no path reads
  logic unused_bits;

  assign unused_bits = ^{coef_offset[15:COEF_INDEX_WIDTH+2], coef_offset[1:0], bus_wdata[31:16], scaled[14:0],
                         ram_read_data >> HISTORY_BITS};

endmodule
