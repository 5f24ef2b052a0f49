// User buffers
//
// Each (user, antenna) has its own 256x32 SRAM. The antenna 0 block of an
// instant decides for all four antennas whether the instant is kept, and every
// kept block is written in its own even cycle at the user's write pointer.
// Reads come from the resampler in odd cycles at rp + offset, and the frame
// and gap marks of that position are looked up in the user's four-entry event
// queue alongside.
module ubuf
  import ulfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         slot_even,

  input  logic         block_valid,
  input  logic [1:0]   block_antenna,
  input  logic [63:0]  block_i,
  input  logic [63:0]  block_q,
  input  logic         block_frame,
  input  logic         block_gap,

  input  logic         read_valid,
  input  logic [1:0]   read_user,
  input  logic [1:0]   read_antenna,
  input  logic         read_offset,
  input  logic         advance_valid,
  input  logic [1:0]   advance_user,
  input  logic [1:0]   advance_count,
  output logic         read_data_valid,
  output logic [15:0]  read_i,
  output logic [15:0]  read_q,
  output logic         read_frame,
  output logic         read_gap,
  output logic [35:0]  user_fill,
  output logic [3:0]   drop_event,

  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [15:0]  bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         bus_ready,
  output logic [31:0]  bus_rdata
);

  localparam int USERS = 4;
  localparam int ANTENNAS = 4;
  localparam int EVENTS = 4;

  // clock gate
  logic gated_clk;
  logic gate_enable;
  logic read_pending;

  assign gate_enable = rst | bus_valid | bus_ready | block_valid | read_valid | read_pending
                     | read_data_valid | advance_valid | (|drop_event);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Pointers and fill. The position after rp is kept in its own register,
  // which takes an adder out of the read address and the event pops.
  logic [8:0] write_pointer [USERS];
  logic [8:0] read_pointer [USERS];
  logic [8:0] read_successor [USERS];
  logic [8:0] fill [USERS];

  for (genvar c = 0; c < USERS; c++) begin : user_fill_out
    assign fill[c] = write_pointer[c] - read_pointer[c];
    assign user_fill[9*c +: 9] = fill[c];
  end

  // event queues, oldest entry first
  logic [8:0] event_position [USERS][EVENTS];
  logic       event_frame [USERS][EVENTS];
  logic       event_gap [USERS][EVENTS];
  logic [2:0] event_count [USERS];

  // keep or drop at the antenna 0 block
  logic       decide;
  logic [3:0] accept;
  logic [3:0] accepted;
  logic [3:0] need_event;
  logic [3:0] push;
  logic [3:0] drop;
  logic [3:0] gap_pending;

  assign decide = block_valid && block_antenna == 2'd0;

  always_comb begin
    for (int c = 0; c < USERS; c++) begin
      need_event[c] = block_frame | block_gap | gap_pending[c];
      accept[c] = !fill[c][8] && (!need_event[c] || event_count[c] != 3'(EVENTS));
      push[c] = decide & accept[c] & need_event[c];
      drop[c] = decide & !accept[c];
    end
  end

  // A drop always leaves a gap to mark, and a kept instant has marked any.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      accepted <= '0;
      gap_pending <= '0;
      drop_event <= '0;
    end else begin
      drop_event <= drop;
      if (decide) begin
        accepted <= accept;
        gap_pending <= ~accept;
      end else if (block_valid && block_antenna == 2'd3) begin
        accepted <= '0;
      end
    end
  end

  // writes
  logic [3:0] write_enable [USERS];

  always_comb begin
    for (int c = 0; c < USERS; c++) begin
      write_enable[c] = '0;
      write_enable[c][block_antenna] = block_valid && (block_antenna == 2'd0 ? accept[c] : accepted[c]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int c = 0; c < USERS; c++) begin
        write_pointer[c] <= '0;
      end
    end else begin
      for (int c = 0; c < USERS; c++) begin
        if (write_enable[c][3]) begin
          write_pointer[c] <= write_pointer[c] + 9'd1;
        end
      end
    end
  end

  // Advance and event pops. Events sit at or after rp in position order, so
  // only the first two can fall behind an advance of at most two.
  logic [1:0] pop_count [USERS];

  always_comb begin
    for (int c = 0; c < USERS; c++) begin
      logic       double;
      logic       behind0;
      logic       behind1;

      double = advance_count == 2'd2;
      behind0 = event_count[c] != 3'd0
              && (event_position[c][0] == read_pointer[c] || (double && event_position[c][0] == read_successor[c]));
      behind1 = event_count[c] > 3'd1 && double && event_position[c][1] == read_successor[c];
      pop_count[c] = 2'd0;
      if (advance_valid && advance_user == 2'(c)) begin
        pop_count[c] = 2'(behind0) + 2'(behind1);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int c = 0; c < USERS; c++) begin
        read_pointer[c] <= '0;
        read_successor[c] <= 9'd1;
      end
    end else if (advance_valid) begin
      read_pointer[advance_user] <= read_pointer[advance_user] + 9'(advance_count);
      read_successor[advance_user] <= read_successor[advance_user] + 9'(advance_count);
    end
  end

  // Queue update. Pops shift the queue down and a push lands behind the
  // entries. Pushes come with the antenna 0 block in an even cycle and pops
  // with the advance in an odd cycle, so a push never meets a pop.
  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < USERS; c++) begin
      if (rst) begin
        event_count[c] <= '0;
      end else begin
        event_count[c] <= event_count[c] - 3'(pop_count[c]) + 3'(push[c]);
      end
    end
  end

  // each user's queue entries move only on its pushes and pops
  for (genvar c = 0; c < USERS; c++) begin : g_queue
    logic       queue_clk;
    logic [8:0] position [EVENTS];
    logic       frame [EVENTS];
    logic       gap [EVENTS];

    clock_gate u_gate (
      .clk         (gated_clk),
      .enable      (pop_count[c] != 2'd0 || push[c]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      for (int e = 0; e < EVENTS; e++) begin
        if (pop_count[c] == 2'd1 && e < EVENTS - 1) begin
          position[e] <= position[e + 1];
          frame[e] <= frame[e + 1];
          gap[e] <= gap[e + 1];
        end else if (pop_count[c] == 2'd2 && e < EVENTS - 2) begin
          position[e] <= position[e + 2];
          frame[e] <= frame[e + 2];
          gap[e] <= gap[e + 2];
        end
        if (push[c] && event_count[c] == 3'(e)) begin
          position[e] <= write_pointer[c];
          frame[e] <= block_frame;
          gap[e] <= block_gap | gap_pending[c];
        end
      end
    end

    assign event_position[c] = position;
    assign event_frame[c] = frame;
    assign event_gap[c] = gap;
  end

  // read request, odd cycle
  logic [8:0]  read_position;
  logic [7:0]  read_address;
  logic [15:0] read_select;
  logic [15:0] read_select_hold;
  logic        flag_frame;
  logic        flag_gap;
  logic        flag_frame_hold;
  logic        flag_gap_hold;

  assign read_position = read_offset ? read_successor[read_user] : read_pointer[read_user];
  assign read_address = read_position[7:0];

  always_comb begin
    read_select = '0;
    read_select[{read_user, read_antenna}] = read_valid;
    flag_frame = 1'b0;
    flag_gap = 1'b0;
    for (int e = 0; e < EVENTS; e++) begin
      if (3'(e) < event_count[read_user] && event_position[read_user][e] == read_position) begin
        flag_frame = flag_frame | event_frame[read_user][e];
        flag_gap = flag_gap | event_gap[read_user][e];
      end
    end
  end

  // macros
  logic [31:0] sram_data [USERS * ANTENNAS];

  for (genvar c = 0; c < USERS; c++) begin : user_bank
    for (genvar a = 0; a < ANTENNAS; a++) begin : antenna_bank
      sram_256x32 u_sram (
        .clk        (gated_clk),
        .enable     (write_enable[c][a] | read_select[4*c + a]),
        .write      (write_enable[c][a]),
        .address    (slot_even ? write_pointer[c][7:0] : read_address),
        .write_data ({block_q[16*c +: 16], block_i[16*c +: 16]}),
        .read_data  (sram_data[4*c + a])
      );
    end
  end

  // 16-way select straight into the output flops
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    for (int m = 0; m < USERS * ANTENNAS; m++) begin
      selected = selected | (sram_data[m] & {32{read_select_hold[m]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pending <= read_valid;
      read_data_valid <= read_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_select_hold <= read_select;
    flag_frame_hold <= flag_frame;
    flag_gap_hold <= flag_gap;
    if (read_pending) begin
      read_i <= selected[15:0];
      read_q <= selected[31:16];
      read_frame <= flag_frame_hold;
      read_gap <= flag_gap_hold;
    end
  end

  // drop counters
  logic [15:0] drop_count [USERS];
  logic [3:0]  drop_hit;
  logic        bus_owned;

  always_comb begin
    for (int c = 0; c < USERS; c++) begin
      drop_hit[c] = bus_addr == ADDR_DROP_COUNT + 16'(4 * c);
    end
  end

  assign bus_owned = bus_valid && !bus_ready && (|drop_hit);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int c = 0; c < USERS; c++) begin
        drop_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < USERS; c++) begin
        if (bus_owned && bus_write && drop_hit[c]) begin
          drop_count[c] <= '0;
        end else if (drop[c] && drop_count[c] != 16'hFFFF) begin
          drop_count[c] <= drop_count[c] + 16'd1;
        end
      end
    end
  end

  // register bus
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bus_ready <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ready <= bus_owned;
      bus_rdata <= '0;
      if (bus_owned && !bus_write) begin
        for (int c = 0; c < USERS; c++) begin
          if (drop_hit[c]) begin
            bus_rdata <= {16'd0, drop_count[c]};
          end
        end
      end
    end
  end

endmodule
