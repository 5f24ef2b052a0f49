// Per-user NCO and derotation
//
// The resampler announces each instant four cycles before its antenna 0
// sample. The announcement steps the user's phase by the instant's frequency,
// half a word per cycle, and reads the quarter-wave table, so cosine and sine
// are in place when the samples arrive. Two multipliers, one for the cosine
// and one for the sine, take I in the cycle a sample arrives and Q in the
// next, and leave their results in carry-save form. The Q products are summed
// with the crossed I products, and the third cycle adds up, rounds and
// saturates.
module nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        slot_even,

  input  logic        next_valid,
  input  logic [1:0]  next_user,
  input  logic [31:0] next_freq,

  input  logic        in_valid,
  input  logic [1:0]  in_user,
  input  logic [1:0]  in_antenna,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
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
  logic       advance;
  logic [2:1] stage_valid;
  logic [2:1] table_read;
  logic       window_read;
  logic       window_pending;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | next_valid | advance | in_valid | bus_valid | bus_ready | (|stage_valid)
                  | (|table_read) | window_read | window_pending | out_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // register bus decode
  logic [1:0] bus_user;
  logic       bus_phase;
  logic       bus_sine_address;
  logic       bus_sine_data;
  logic       take;
  logic       phase_write;

  assign bus_user = bus_addr[7:6];
  assign bus_phase = (bus_addr[15:8] == ADDR_USER[15:8]) & (bus_addr[5:0] == USER_PHASE);
  assign bus_sine_address = bus_addr == ADDR_SINE_ADDR;
  assign bus_sine_data = bus_addr == ADDR_SINE_DATA;
  assign take = bus_valid & !bus_ready & !window_pending & !window_read;
  assign phase_write = take & bus_phase & bus_write;

  // Phase step, low half in the announcing cycle and high half in the next.
  // A PHASE write of the user in either cycle wins over the step, and the
  // table is still read at the stepped phase.
  logic [31:0] phase [4];
  logic [16:0] low_sum;
  logic [15:0] low_phase;
  logic        low_carry;
  logic [15:0] high_phase;
  logic [15:0] high_freq;
  logic [1:0]  advance_user;
  logic        advance_kept;
  logic [15:0] high_sum;
  logic [1:0]  quadrant;

  assign low_sum = {1'b0, phase[next_user][15:0]} + {1'b0, next_freq[15:0]};
  assign high_sum = high_phase + high_freq + 16'(low_carry);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      advance <= 1'b0;
    end else begin
      advance <= next_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (next_valid) begin
      low_phase <= low_sum[15:0];
      low_carry <= low_sum[16];
      high_phase <= phase[next_user][31:16];
      high_freq <= next_freq[31:16];
      advance_user <= next_user;
      advance_kept <= !(phase_write && bus_user == next_user);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int u = 0; u < 4; u++) phase[u] <= '0;
      quadrant <= '0;
    end else begin
      if (advance) begin
        quadrant <= high_sum[15:14];
      end
      if (advance && advance_kept) begin
        phase[advance_user] <= {high_sum, low_phase};
      end
      if (phase_write) begin
        phase[bus_user] <= bus_wdata;
      end
    end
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

  assign window_go = window_pending & !advance;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      table_read <= '0;
    end else begin
      sram_enable <= advance | window_go;
      table_read <= {table_read[1], advance};
    end
  end

  always_ff @(posedge gated_clk) begin
    sram_write <= !advance & window_go & bus_write;
    sram_address <= advance ? high_sum[13:6] : sine_address;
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

  // Cosine and sine of the instant as table magnitudes and signs. They change
  // in the cycle before antenna 0 arrives, after the last Q of the instant
  // before has used them.
  logic [15:0] cosine;
  logic [15:0] sine;
  logic        cosine_negative;
  logic        sine_negative;

  always_ff @(posedge gated_clk) begin
    if (table_read[2]) begin
      cosine <= quadrant[0] ? read_data[31:16] : read_data[15:0];
      sine <= quadrant[0] ? read_data[15:0] : read_data[31:16];
      cosine_negative <= quadrant[1] ^ quadrant[0];
      sine_negative <= quadrant[1];
    end
  end

  // sample fields, held for the three cycles of the sample
  typedef struct packed {
    logic [1:0]  user;
    logic [1:0]  antenna;
    logic        frame;
    logic        loss;
    logic        saturation;
    logic        pilot;
    logic [8:0]  pilot_index;
    logic        pilot_last;
    logic        lock;
    logic        update;
  } fields_t;

  fields_t     held;
  logic [15:0] held_q;

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      held <= '{
        user: in_user, antenna: in_antenna, frame: in_frame, loss: in_loss, saturation: in_saturation,
        pilot: in_pilot, pilot_index: in_pilot_index, pilot_last: in_pilot_last, lock: in_lock,
        update: in_update
      };
      held_q <= in_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1], in_valid};
    end
  end

  // Multipliers. A product leaves as nine radix-4 Booth rows, reduced by full
  // adders to a sum and a carry row together with up to three more rows.
  // Sums are taken modulo 2^35, which holds every derotated result.
  typedef struct packed {
    logic [34:0] carry;
    logic [34:0] sum;
  } partial_t;

  function automatic partial_t compress(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    partial_t result;

    result.sum = a ^ b ^ c;
    result.carry = {(a[33:0] & b[33:0]) | (a[33:0] & c[33:0]) | (b[33:0] & c[33:0]), 1'b0};
    return result;
  endfunction

  // A negative cosine or sine negates every Booth digit, and the +1 of the
  // top digit goes into the extra row at bit 16.
  function automatic partial_t multiply_add(input logic signed [15:0] operand, input logic [15:0] magnitude,
                                            input logic negate, input partial_t addend, input logic [34:0] extra);
    logic [18:0]        bits;
    logic               one;
    logic               two;
    logic               negative;
    logic               carried;
    logic signed [16:0] picked;
    logic [34:0]        row [12];
    partial_t           level1 [4];
    partial_t           level2 [2];
    partial_t           level3 [2];
    partial_t           level4;

    // digit j reads m[2j+1], m[2j] and m[2j-1]
    bits = {2'b00, magnitude, 1'b0};
    carried = 1'b0;
    for (int j = 0; j < 9; j++) begin
      one = bits[2*j + 1] ^ bits[2*j];
      two = (bits[2*j + 2] & !bits[2*j + 1] & !bits[2*j]) | (!bits[2*j + 2] & bits[2*j + 1] & bits[2*j]);
      negative = (bits[2*j + 2] & !(bits[2*j + 1] & bits[2*j])) ^ negate;
      picked = one ? 17'(operand) : (two ? 17'(operand) <<< 1 : 17'sd0);
      picked = picked ^ {17{negative}};
      row[j] = 35'(picked) << (2 * j);

      // the +1 of a negated row rides in the free low bits of the next row
      if (j > 0) begin
        row[j][2*j - 2] = carried;
      end
      carried = negative;
    end
    row[9] = addend.sum;
    row[10] = addend.carry;
    row[11] = extra | (35'(carried) << 16);

    level1[0] = compress(row[0], row[1], row[2]);
    level1[1] = compress(row[3], row[4], row[5]);
    level1[2] = compress(row[6], row[7], row[8]);
    level1[3] = compress(row[9], row[10], row[11]);
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry);
    level3[0] = compress(level2[0].sum, level2[0].carry, level2[1].sum);
    level3[1] = compress(level2[1].carry, level1[3].sum, level1[3].carry);
    level4 = compress(level3[0].sum, level3[0].carry, level3[1].sum);
    return compress(level4.sum, level4.carry, level3[1].carry);
  endfunction

  // Cycle one forms I cos and I sin, cycle two Q cos - I sin and Q sin + I cos
  // with the rounding constant. The I sin row pair enters inverted, which
  // takes a +2 to negate it.
  partial_t    cosine_partial;
  partial_t    sine_partial;
  logic        second;
  logic [15:0] operand;
  partial_t    cosine_addend;
  partial_t    sine_addend;
  logic [34:0] cosine_extra;
  logic [34:0] sine_extra;

  assign second = stage_valid[1];
  assign operand = second ? held_q : in_i;
  assign cosine_addend = second ? '{carry: ~sine_partial.carry, sum: ~sine_partial.sum} : '0;
  assign sine_addend = second ? cosine_partial : '0;
  assign cosine_extra = second ? 35'(16386) : '0;
  assign sine_extra = second ? 35'(16384) : '0;

  always_ff @(posedge gated_clk) begin
    cosine_partial <= multiply_add(operand, cosine, cosine_negative, cosine_addend, cosine_extra);
    sine_partial <= multiply_add(operand, sine, sine_negative, sine_addend, sine_extra);
  end

  // add up, round and saturate
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] sum_i;
  logic [34:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;

  assign sum_i = sine_partial.sum + sine_partial.carry;
  assign sum_q = cosine_partial.sum + cosine_partial.carry;
  assign rounded_i = sum_i[34:15];
  assign rounded_q = sum_q[34:15];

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
      out_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2]) begin
      out_user <= held.user;
      out_antenna <= held.antenna;
      out_i <= clipped_i;
      out_q <= clipped_q;
      out_frame <= held.frame;
      out_loss <= held.loss;
      out_saturation <= held.saturation | clip_i | clip_q;
      out_pilot <= held.pilot;
      out_pilot_index <= held.pilot_index;
      out_pilot_last <= held.pilot_last;
      out_lock <= held.lock;
      out_update <= held.update;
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
