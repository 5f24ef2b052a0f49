// Stream output
//
// The antenna samples of an instant are written straight into the tail of a
// two-entry queue, and the finished beat moves on to a two-entry skid buffer
// at the pins. The queue hands a beat on only while the skid entry is free, so
// m_axis_tready reaches nothing but the load enables of the output and skid
// flops. Every beat that leaves returns a credit to the resampler.
module axis_out
  import ulfe_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          in_valid,
  input  logic [1:0]    in_user,
  input  logic [1:0]    in_antenna,
  input  logic [15:0]   in_i,
  input  logic [15:0]   in_q,
  input  logic          in_frame,
  input  logic          in_loss,
  input  logic          in_saturation,
  input  logic          in_pilot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    in_pilot_index,
  input  logic          in_pilot_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          in_lock,
  input  logic          in_update,

  output logic [127:0]  m_axis_tdata,
  output logic [7:0]    m_axis_tuser,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,

  output logic          beat_credit
);

  // clock gate
  logic       gated_clk;
  logic       gate_enable;
  logic [1:0] queue_count;
  logic       skid_valid;

  assign gate_enable = rst | in_valid | m_axis_tvalid | skid_valid | (queue_count != 2'd0) | beat_credit;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Two-entry queue, filled in place. The resampler holds at most four beats
  // in flight, so when antenna 0 of a beat arrives to a full queue, the skid
  // entry is free and the head leaves in that same cycle.
  logic [135:0] queue [2];
  logic         queue_write;
  logic         queue_read;
  logic         queue_pop;
  logic         complete;
  logic         gathered_saturation;

  assign queue_pop = queue_count != 2'd0 && !skid_valid;
  assign complete = in_valid && in_antenna == 2'd3;

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      gathered_saturation <= (in_antenna != 2'd0 && gathered_saturation) | in_saturation;
    end
  end

  // Each antenna slice of an entry has its own clock gate instead of an
  // enable mux. Antenna 3 carries the flags.
  for (genvar e = 0; e < 2; e++) begin : entry
    for (genvar a = 0; a < 4; a++) begin : slice
      localparam int WIDTH = a == 3 ? 40 : 32;

      logic             slice_clk;
      logic [WIDTH-1:0] slice_data;
      logic [WIDTH-1:0] stored;

      clock_gate u_gate (
        .clk         (gated_clk),
        .enable      (in_valid && in_antenna == 2'(a) && queue_write == 1'(e)),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      if (a == 3) begin : flagged
        assign slice_data = {in_update, in_loss, gathered_saturation | in_saturation, in_lock,
                             in_pilot, in_frame, in_user, in_q, in_i};
      end else begin : plain
        assign slice_data = {in_q, in_i};
      end

      always_ff @(posedge slice_clk) begin
        stored <= slice_data;
      end

      assign queue[e][32*a +: WIDTH] = stored;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(complete) - 2'(queue_pop);
      if (complete) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
    end
  end

  // skid buffer at the pins
  logic         output_free;
  logic [135:0] skid;

  assign output_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      beat_credit <= 1'b0;
    end else begin
      beat_credit <= m_axis_tvalid && m_axis_tready;
      if (output_free) begin
        m_axis_tvalid <= skid_valid || queue_pop;
        skid_valid <= 1'b0;
      end else if (queue_pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // TUSER is reset so that every sideband output is known from reset on
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      m_axis_tuser <= '0;
    end else if (output_free) begin
      if (skid_valid) begin
        m_axis_tuser <= skid[135:128];
      end else if (queue_pop) begin
        m_axis_tuser <= queue[queue_read][135:128];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (output_free) begin
      if (skid_valid) begin
        m_axis_tdata <= skid[127:0];
      end else if (queue_pop) begin
        m_axis_tdata <= queue[queue_read][127:0];
      end
    end else if (queue_pop) begin
      skid <= queue[queue_read];
    end
  end

endmodule
