// User buffers, resampler and NCO: after the NCO's output of a window's last
// pilot sample (antenna 3) of a user, no sample of that user leaves the NCO
// until the tracker's window_done for that user. The tracker raises
// window_done for a user only after such a last sample has left the NCO,
// once per window, which is the one rule on window_done here. The slot
// parity runs as the input scheduler drives it; the filterbank's blocks,
// the buffers' read data, the register bus and the other tracker and
// stream inputs are free.
module farrow_wait (
  input  logic          clk,
  input  logic          rst,
  input  logic          block_valid,
  input  logic [1:0]    block_antenna,
  input  logic [63:0]   block_i,
  input  logic [63:0]   block_q,
  input  logic          block_frame,
  input  logic          block_gap,
  input  logic [127:0]  user_ratio,
  input  logic [127:0]  user_freq,
  input  logic [3:0]    user_lock,
  input  logic [3:0]    window_done,
  input  logic [3:0]    window_updated,
  input  logic          beat_credit,
  input  logic          bus_valid,
  input  logic          bus_write,
  input  logic [15:0]   bus_addr,
  input  logic [31:0]   bus_wdata,
  output logic          proof_bad
);

  logic         slot_even;
  logic         read_data_valid;
  logic [15:0]  read_i;
  logic [15:0]  read_q;
  logic         read_frame;
  logic         read_gap;
  logic [35:0]  user_fill;
  logic [3:0]   drop_event;
  logic         ubuf_bus_ready;
  logic [31:0]  ubuf_bus_rdata;
  logic         read_valid;
  logic [1:0]   read_user;
  logic [1:0]   read_antenna;
  logic         read_offset;
  logic         advance_valid;
  logic [1:0]   advance_user;
  logic [1:0]   advance_count;
  logic         farrow_bus_ready;
  logic [31:0]  farrow_bus_rdata;
  logic         resampled_valid;
  logic [1:0]   resampled_user;
  logic [1:0]   resampled_antenna;
  logic [15:0]  resampled_i;
  logic [15:0]  resampled_q;
  logic         resampled_frame;
  logic         resampled_loss;
  logic         resampled_saturation;
  logic         resampled_pilot;
  logic [8:0]   resampled_pilot_index;
  logic         resampled_pilot_last;
  logic         resampled_lock;
  logic         resampled_update;
  logic         announced_valid;
  logic [1:0]   announced_user;
  logic [31:0]  announced_freq;
  logic         nco_bus_ready;
  logic [31:0]  nco_bus_rdata;
  logic         out_valid;
  logic [1:0]   out_user;
  logic [1:0]   out_antenna;
  logic [15:0]  out_i;
  logic [15:0]  out_q;
  logic         out_frame;
  logic         out_loss;
  logic         out_saturation;
  logic         out_pilot;
  logic [8:0]   out_pilot_index;
  logic         out_pilot_last;
  logic         out_lock;
  logic         out_update;

  // slot parity, as the input scheduler keeps it
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_even <= 1'b1;
    end else begin
      slot_even <= ~slot_even;
    end
  end

  ubuf u_ubuf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .slot_even       (slot_even),
    .block_valid     (block_valid),
    .block_antenna   (block_antenna),
    .block_i         (block_i),
    .block_q         (block_q),
    .block_frame     (block_frame),
    .block_gap       (block_gap),
    .read_valid      (read_valid),
    .read_user       (read_user),
    .read_antenna    (read_antenna),
    .read_offset     (read_offset),
    .advance_valid   (advance_valid),
    .advance_user    (advance_user),
    .advance_count   (advance_count),
    .read_data_valid (read_data_valid),
    .read_i          (read_i),
    .read_q          (read_q),
    .read_frame      (read_frame),
    .read_gap        (read_gap),
    .user_fill       (user_fill),
    .drop_event      (drop_event),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ready       (ubuf_bus_ready),
    .bus_rdata       (ubuf_bus_rdata)
  );

  farrow u_farrow (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .slot_even       (slot_even),
    .read_valid      (read_valid),
    .read_user       (read_user),
    .read_antenna    (read_antenna),
    .read_offset     (read_offset),
    .advance_valid   (advance_valid),
    .advance_user    (advance_user),
    .advance_count   (advance_count),
    .read_data_valid (read_data_valid),
    .read_i          (read_i),
    .read_q          (read_q),
    .read_frame      (read_frame),
    .read_gap        (read_gap),
    .user_fill       (user_fill),
    .user_ratio      (user_ratio),
    .user_freq       (user_freq),
    .user_lock       (user_lock),
    .window_done     (window_done),
    .window_updated  (window_updated),
    .beat_credit     (beat_credit),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ready       (farrow_bus_ready),
    .bus_rdata       (farrow_bus_rdata),
    .out_valid       (resampled_valid),
    .out_user        (resampled_user),
    .out_antenna     (resampled_antenna),
    .out_i           (resampled_i),
    .out_q           (resampled_q),
    .out_frame       (resampled_frame),
    .out_loss        (resampled_loss),
    .out_saturation  (resampled_saturation),
    .out_pilot       (resampled_pilot),
    .out_pilot_index (resampled_pilot_index),
    .out_pilot_last  (resampled_pilot_last),
    .out_lock        (resampled_lock),
    .out_update      (resampled_update),
    .next_valid      (announced_valid),
    .next_user       (announced_user),
    .next_freq       (announced_freq)
  );

  nco u_nco (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .slot_even       (slot_even),
    .next_valid      (announced_valid),
    .next_user       (announced_user),
    .next_freq       (announced_freq),
    .in_valid        (resampled_valid),
    .in_user         (resampled_user),
    .in_antenna      (resampled_antenna),
    .in_i            (resampled_i),
    .in_q            (resampled_q),
    .in_frame        (resampled_frame),
    .in_loss         (resampled_loss),
    .in_saturation   (resampled_saturation),
    .in_pilot        (resampled_pilot),
    .in_pilot_index  (resampled_pilot_index),
    .in_pilot_last   (resampled_pilot_last),
    .in_lock         (resampled_lock),
    .in_update       (resampled_update),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ready       (nco_bus_ready),
    .bus_rdata       (nco_bus_rdata),
    .out_valid       (out_valid),
    .out_user        (out_user),
    .out_antenna     (out_antenna),
    .out_i           (out_i),
    .out_q           (out_q),
    .out_frame       (out_frame),
    .out_loss        (out_loss),
    .out_saturation  (out_saturation),
    .out_pilot       (out_pilot),
    .out_pilot_index (out_pilot_index),
    .out_pilot_last  (out_pilot_last),
    .out_lock        (out_lock),
    .out_update      (out_update)
  );

  // Every register starts in any state. The property counts once the reset
  // has been held for the 23 cycles of the shortest core reset.
  localparam int RESET_CYCLES = 23;

  logic [4:0] held = '0;
  logic       ready = 1'b0;

  always_ff @(posedge clk) begin
    held <= rst ? ((held == 5'(RESET_CYCLES)) ? held : held + 5'd1) : '0;
    if (rst && held == 5'(RESET_CYCLES - 1)) ready <= 1'b1;
  end

  // a window's last sample out of the NCO, and the wait for its window_done
  logic       window_last;
  logic [3:0] waiting;
  logic       environment_ok;
  logic       kept = 1'b1;

  assign window_last = out_valid && out_antenna == 2'd3 && out_pilot && out_pilot_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      for (int u = 0; u < 4; u++) begin
        if (window_done[u]) waiting[u] <= 1'b0;
      end
      if (window_last) waiting[out_user] <= 1'b1;
    end
  end

  // window_done only for a user whose window's last sample has left the NCO
  assign environment_ok = !ready || rst || (window_done & ~waiting) == '0;

  always_ff @(posedge clk) begin
    kept <= kept && environment_ok;
  end

  assign proof_bad = kept && environment_ok && ready && !rst && out_valid && waiting[out_user];

endmodule
