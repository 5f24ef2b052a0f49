// Per-user NCO and derotation
//
// The antenna 0 sample of an instant advances the user's phase by the
// instant's frequency and reads the quarter-wave table once. The four samples
// of the instant wait for the table word, then share two multipliers, I
// times cosine and sine in one cycle and Q in the next. The table read and
// its registers set the latency of six cycles.
module nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        slot_even,

  input  logic        in_valid,
  input  logic [1:0]  in_user,
  input  logic [1:0]  in_antenna,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [31:0] in_freq,
  input  logic        in_frame,
  input  logic        in_loss,
  input  logic        in_saturation,
  input  logic        in_pilot,
  input  logic [8:0]  in_pilot_index,
  input  logic        in_pilot_last,
  input  logic        in_lock,
  input  logic        in_update,

  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ready,
  output logic [31:0] bus_rdata,

  output logic        out_valid,
  output logic [1:0]  out_user,
  output logic [1:0]  out_antenna,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_frame,
  output logic        out_loss,
  output logic        out_saturation,
  output logic        out_pilot,
  output logic [8:0]  out_pilot_index,
  output logic        out_pilot_last,
  output logic        out_lock,
  output logic        out_update
);

  import ulfe_pkg::*;

  // clock gate
  logic       gated_clk;
  logic [5:1] stage_valid;
  logic [2:1] table_read;
  logic       window_read;
  logic       window_pending;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | in_valid | bus_valid | bus_ready | (|stage_valid) | (|table_read)
                  | window_read | window_pending | out_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // sample fields that ride along with the sample
  typedef struct packed {
    logic [1:0]  user;
    logic [1:0]  antenna;
    logic [15:0] i;
    logic [15:0] q;
    logic        frame;
    logic        loss;
    logic        saturation;
    logic        pilot;
    logic [8:0]  pilot_index;
    logic        pilot_last;
    logic        lock;
    logic        update;
    logic [1:0]  quadrant;
  } sample_t;

  sample_t stage [1:5];
  sample_t arriving;

  assign arriving = '{
    user: in_user, antenna: in_antenna, i: in_i, q: in_q, frame: in_frame, loss: in_loss,
    saturation: in_saturation, pilot: in_pilot, pilot_index: in_pilot_index,
    pilot_last: in_pilot_last, lock: in_lock, update: in_update, quadrant: 2'd0
  };

  // phase
  logic [31:0] phase [4];
  logic [31:0] phase_next;
  logic [1:0]  quadrant;
  logic        instant;
  logic        phase_write;
  logic [1:0]  bus_user;
  logic        bus_phase;
  logic        bus_sine_address;
  logic        bus_sine_data;
  logic        take;

  assign instant = in_valid & (in_antenna == 2'd0);
  assign phase_next = phase[in_user] + in_freq;

  assign bus_user = bus_addr[7:6];
  assign bus_phase = (bus_addr[15:8] == ADDR_USER[15:8]) & (bus_addr[5:0] == USER_PHASE);
  assign bus_sine_address = bus_addr == ADDR_SINE_ADDR;
  assign bus_sine_data = bus_addr == ADDR_SINE_DATA;
  assign take = bus_valid & !bus_ready & !window_pending & !window_read;
  assign phase_write = take & bus_phase & bus_write;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int u = 0; u < 4; u++) phase[u] <= '0;
      quadrant <= '0;
    end else begin
      if (instant) begin
        phase[in_user] <= phase_next;
        quadrant <= phase_next[31:30];
      end
      if (phase_write) begin
        phase[bus_user] <= bus_wdata;
      end
    end
  end

  // sample pipeline
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], in_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage[1] <= arriving;
    stage[2] <= stage[1];
    stage[2].quadrant <= quadrant;
    for (int n = 3; n < 6; n++) stage[n] <= stage[n-1];
  end

  // sine table port, inputs registered
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_data;
  logic [31:0] read_data;
  logic [7:0]  sine_address;
  logic        window_go;
  logic [2:1]  window_stage;
  logic        window_read_done;

  assign window_go = window_pending & !instant;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      table_read <= '0;
    end else begin
      sram_enable <= instant | window_go;
      table_read <= {table_read[1], instant};
    end
  end

  always_ff @(posedge gated_clk) begin
    sram_write <= !instant & window_go & bus_write;
    sram_address <= instant ? phase_next[29:22] : sine_address;
    sram_data <= bus_wdata;
  end

  sram_256x32 u_sine (
    .clk        (gated_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data),
    .read_data  (read_data)
  );

  // table word of the current instant
  logic [15:0] cosine;
  logic [15:0] sine;

  always_ff @(posedge gated_clk) begin
    if (table_read[2]) begin
      cosine <= read_data[15:0];
      sine <= read_data[31:16];
    end
  end

  // two multipliers, I then Q
  logic signed [15:0] operand;
  logic signed [32:0] product_cosine;
  logic signed [32:0] product_sine;
  logic signed [32:0] i_cosine;
  logic signed [32:0] i_sine;
  logic signed [32:0] q_cosine;
  logic signed [32:0] q_sine;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2]) begin
      operand <= stage[2].i;
    end else begin
      operand <= stage[3].q;
    end
  end

  assign product_cosine = operand * $signed({1'b0, cosine});
  assign product_sine = operand * $signed({1'b0, sine});

  always_ff @(posedge gated_clk) begin
    if (stage_valid[3]) begin
      i_cosine <= product_cosine;
      i_sine <= product_sine;
    end
    if (stage_valid[4]) begin
      q_cosine <= product_cosine;
      q_sine <= product_sine;
    end
  end

  // quadrant: cos and sin are +-C or +-S, so each output is a signed pair of products
  logic [1:0]         q5;
  logic signed [32:0] first_i;
  logic signed [32:0] second_i;
  logic signed [32:0] first_q;
  logic signed [32:0] second_q;
  logic               negate_first_i;
  logic               negate_second_i;
  logic               negate_first_q;
  logic               negate_second_q;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;

  assign q5 = stage[5].quadrant;
  assign first_i = q5[0] ? q_cosine : i_cosine;
  assign second_i = q5[0] ? i_sine : q_sine;
  assign first_q = q5[0] ? i_cosine : q_cosine;
  assign second_q = q5[0] ? q_sine : i_sine;
  assign negate_first_i = q5[1];
  assign negate_second_i = q5[1] ^ q5[0];
  assign negate_first_q = q5[1] ^ q5[0];
  assign negate_second_q = !q5[1];

  // a negated product is inverted and its +1 added with the rounding constant
  assign sum_i = (35'(first_i) ^ {35{negate_first_i}}) + (35'(second_i) ^ {35{negate_second_i}})
               + 35'sd16384 + 35'(negate_first_i) + 35'(negate_second_i);
  assign sum_q = (35'(first_q) ^ {35{negate_first_q}}) + (35'(second_q) ^ {35{negate_second_q}})
               + 35'sd16384 + 35'(negate_first_q) + 35'(negate_second_q);

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] shifted_i;
  logic signed [34:0] shifted_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign shifted_i = sum_i >>> 15;
  assign shifted_q = sum_q >>> 15;
  assign rounded_i = shifted_i[19:0];
  assign rounded_q = shifted_q[19:0];

  logic [15:0] clipped_i;
  logic [15:0] clipped_q;
  logic        clip_i;
  logic        clip_q;

  always_comb begin
    clip_i = 1'b1;
    clip_q = 1'b1;
    if (rounded_i > 20'sd32767) begin
      clipped_i = 16'h7FFF;
    end else if (rounded_i < -20'sd32768) begin
      clipped_i = 16'h8000;
    end else begin
      clipped_i = rounded_i[15:0];
      clip_i = 1'b0;
    end
    if (rounded_q > 20'sd32767) begin
      clipped_q = 16'h7FFF;
    end else if (rounded_q < -20'sd32768) begin
      clipped_q = 16'h8000;
    end else begin
      clipped_q = rounded_q[15:0];
      clip_q = 1'b0;
    end
  end

  // output bundle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[5];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[5]) begin
      out_user <= stage[5].user;
      out_antenna <= stage[5].antenna;
      out_i <= clipped_i;
      out_q <= clipped_q;
      out_frame <= stage[5].frame;
      out_loss <= stage[5].loss;
      out_saturation <= stage[5].saturation | clip_i | clip_q;
      out_pilot <= stage[5].pilot;
      out_pilot_index <= stage[5].pilot_index;
      out_pilot_last <= stage[5].pilot_last;
      out_lock <= stage[5].lock;
      out_update <= stage[5].update;
    end
  end

  // register bus; a table access waits for a cycle without a table read
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bus_ready <= 1'b0;
      bus_rdata <= '0;
      sine_address <= '0;
      window_pending <= 1'b0;
      window_read <= 1'b0;
    end else begin
      bus_ready <= 1'b0;
      bus_rdata <= '0;
      if (take) begin
        if (bus_phase) begin
          bus_ready <= 1'b1;
          if (!bus_write) begin
            bus_rdata <= phase[bus_user];
          end
        end else if (bus_sine_address) begin
          bus_ready <= 1'b1;
          if (bus_write) begin
            sine_address <= bus_wdata[7:0];
          end else begin
            bus_rdata <= {24'd0, sine_address};
          end
        end else if (bus_sine_data) begin
          window_pending <= 1'b1;
        end
      end
      if (window_go) begin
        window_pending <= 1'b0;
        if (bus_write) begin
          bus_ready <= 1'b1;
          sine_address <= sine_address + 8'd1;
        end else begin
          window_read <= 1'b1;
        end
      end
      if (window_read_done) begin
        window_read <= 1'b0;
        bus_ready <= 1'b1;
        bus_rdata <= read_data;
        sine_address <= sine_address + 8'd1;
      end
    end
  end

  // window read: port inputs in the cycle after window_go, data one cycle later
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      window_stage <= '0;
    end else begin
      window_stage <= {window_stage[1], window_go & !bus_write};
    end
  end

  assign window_read_done = window_stage[2];

  logic unused;
  assign unused = slot_even;

endmodule
