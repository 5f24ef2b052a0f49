// Lane receiver, in the domain of its own forwarded clock
//
// Every data and strobe pin has a rising- and a falling-edge capture flop, and
// the two nibbles of each lane cycle are shifted into a nine-nibble history. The
// aligner looks for the training word at all eight nibble offsets and locks once
// one offset has matched eight words in a row. After that we form a word every
// four cycles and write it, with its strobe, into the eight-entry FIFO storage
// that the core reads directly.
module lane_rx (
  input  logic            rx_fclk,
  input  logic [3:0]      rx_data,
  input  logic            rx_strobe,
  input  logic            core_rst_n,
  input  logic            scan_en,
  input  logic            reset_req,
  output logic            reset_ack,
  output logic            word_toggle,
  output logic            locked,
  output logic [8*33-1:0] fifo_data,
  output logic [3:0]      fifo_wptr_gray,
  input  logic [3:0]      fifo_rptr_gray
);

  // pin capture
  // Nothing may sit between a pin and these flops, and they carry no reset,
  // because the constraints and the clock tree script find them by name.
  logic [4:0] capture_rise;
  logic [4:0] capture_fall;

  always_ff @(posedge rx_fclk) begin
    capture_rise <= {rx_strobe, rx_data};
  end

  always_ff @(negedge rx_fclk) begin
    capture_fall <= {rx_strobe, rx_data};
  end

  // lane resets
  logic start_rst;
  logic logic_rst;

  reset_sync u_start_reset (
    .clk      (rx_fclk),
    .rst_n_in (core_rst_n),
    .rst      (start_rst)
  );

  // The request synchronizer needs no reset, because the core holds the
  // request high through core reset.
  sync_cell u_reset_request (
    .clk (rx_fclk),
    .rst (1'b0),
    .d   (reset_req),
    .q   (logic_rst)
  );

  always_ff @(posedge rx_fclk) begin
    reset_ack <= logic_rst;
  end

  // word-rate divider
  // Only the start reset clears it, so the toggle keeps running through a
  // lane logic reset and the core never mistakes a reset lane for a dead one.
  logic [1:0] phase;

  always_ff @(posedge rx_fclk) begin
    if (start_rst) begin
      phase <= '0;
      word_toggle <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        word_toggle <= ~word_toggle;
      end
    end
  end

  // nibble history, newest at the top
  logic [35:0] history;
  logic [8:0]  strobe_history;

  always_ff @(posedge rx_fclk) begin
    history <= {capture_fall[3:0], capture_rise[3:0], history[35:8]};
    strobe_history <= {capture_fall[4], capture_rise[4], strobe_history[8:2]};
  end

  // training word search
  // Window 0 ends with the newest nibble, window 1 a nibble earlier.
  logic [1:0] window_match;

  assign window_match[0] = (history[35:4] == ulfe_pkg::TRAINING_WORD);
  assign window_match[1] = (history[31:0] == ulfe_pkg::TRAINING_WORD);

  logic [3:0][1:0][2:0] match_count;
  logic [1:0]  lock_found;
  logic [1:0]  lock_phase;
  logic        lock_window;
  logic        word_time;
  logic [31:0] word;
  logic [7:0]  word_strobes;
  logic        strobe_aligned;

  assign lock_found[0] = window_match[0] && (match_count[phase][0] == 3'd7);
  assign lock_found[1] = window_match[1] && (match_count[phase][1] == 3'd7);

  assign word_time = locked && (phase == lock_phase);
  assign word = lock_window ? history[31:0] : history[35:4];
  assign word_strobes = lock_window ? strobe_history[7:0] : strobe_history[8:1];
  assign strobe_aligned = (&word_strobes) || !(|word_strobes);

  always_ff @(posedge rx_fclk) begin
    if (logic_rst) begin
      locked <= 1'b0;
      lock_phase <= '0;
      lock_window <= 1'b0;
      match_count <= '0;
    end else if (locked) begin
      if (word_time && !strobe_aligned) begin
        locked <= 1'b0;
      end
    end else if (|lock_found) begin
      locked <= 1'b1;
      lock_phase <= phase;
      lock_window <= lock_found[1];
      match_count <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (window_match[w]) begin
          match_count[phase][w] <= match_count[phase][w] + 3'd1;
        end else begin
          match_count[phase][w] <= '0;
        end
      end
    end
  end

  // FIFO pointers
  logic [3:0] read_gray;
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [3:0] write_next;
  logic       full;
  logic       write_enable;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    sync_cell u_sync (
      .clk (rx_fclk),
      .rst (1'b0),
      .d   (fifo_rptr_gray[bit_index]),
      .q   (read_gray[bit_index])
    );
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_pointer[i] = ^(read_gray >> i);
    end
  end

  assign full = (write_pointer ^ read_pointer) == 4'b1000;
  assign write_enable = word_time && strobe_aligned && !full;
  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge rx_fclk) begin
    if (logic_rst) begin
      write_pointer <= '0;
      fifo_wptr_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      fifo_wptr_gray <= write_next ^ (write_next >> 1);
    end
  end

  // FIFO storage
  // Each entry has its own clock gate instead of a load enable on 33 flops.
  // The constraints find the entries as fifo_word, so they stay in one array.
  // An entry is clocked only by its own write: the lane logic reset leaves the
  // entries untouched, because the core may still be reading the last round's
  // word from them.
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][32:0] fifo_word;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (rx_fclk),
      .enable      (write_enable && write_pointer[2:0] == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_word[entry] <= {word_strobes[0], word};
    end
  end
  /* verilator lint_on MULTIDRIVEN */

  assign fifo_data = fifo_word;

endmodule
