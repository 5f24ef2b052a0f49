// Input scheduler: lane FIFO read side and the core slot parity
//
// We read the four lane FIFOs directly from their lane-domain storage, only at
// entries that the synchronized write pointer shows as written. In search the
// heads without a strobe are drained until all four heads carry one, and then
// rounds of four slots hand antennas 0 to 3 to the filterbank. Any loss of
// lockstep returns to idle, where every FIFO is drained.
module input_sched (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [4*8*33-1:0] fifo_data,
  input  logic [15:0]       fifo_wptr_gray,
  output logic [15:0]       fifo_rptr_gray,
  input  logic              run,
  input  logic [3:0]        lane_enable,
  input  logic [3:0]        lane_locked,
  output logic              slot_even,
  output logic              sample_valid,
  output logic [1:0]        sample_antenna,
  output logic [15:0]       sample_i,
  output logic [15:0]       sample_q,
  output logic              sample_strobe,
  output logic              sample_restart,
  output logic              running,
  output logic              searching,
  output logic              lockstep_event
);

  localparam int FILL_LIMIT = 6;
  localparam int STARVE_CYCLES = 48;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    SEARCH = 2'd1,
    RUN    = 2'd2
  } state_t;

  state_t state;

  // slot parity
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_even <= 1'b1;
    end else begin
      slot_even <= ~slot_even;
    end
  end

  // write pointer crossings
  logic [15:0] write_gray;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_write_sync
    sync_cell u_sync (
      .clk (clk),
      .rst (rst),
      .d   (fifo_wptr_gray[bit_index]),
      .q   (write_gray[bit_index])
    );
  end

  // fill levels as seen from the core
  // A lane holds a word when the two Gray pointers differ. The overflow check
  // takes the write pointer in binary from a register one cycle behind the
  // synchronizer, which keeps the Gray decode off the read decision. That fill
  // can only be low by the word of that cycle, so the check never fires early.
  logic [3:0] read_pointer [4];
  logic [3:0] write_pointer [4];
  logic [3:0] fill [4];
  logic [3:0] nonempty;
  logic [3:0] overfull;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 4; i++) begin
        if (rst) begin
          write_pointer[lane][i] <= 1'b0;
        end else begin
          write_pointer[lane][i] <= ^(write_gray[4*lane +: 4] >> i);
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fill[lane] = write_pointer[lane] - read_pointer[lane];
      nonempty[lane] = (write_gray[4*lane +: 4] != fifo_rptr_gray[4*lane +: 4]);
      overfull[lane] = (fill[lane] >= 4'(FILL_LIMIT));
    end
  end

  // head words of the lanes
  // Written as plain mux trees, one level per pointer bit.
  logic [32:0] head_word [4];

  always_comb begin
    logic [32:0] level1 [4];
    logic [32:0] level2 [2];

    for (int lane = 0; lane < 4; lane++) begin
      for (int pair = 0; pair < 4; pair++) begin
        if (read_pointer[lane][0]) begin
          level1[pair] = fifo_data[264*lane + 33*(2*pair + 1) +: 33];
        end else begin
          level1[pair] = fifo_data[264*lane + 33*(2*pair) +: 33];
        end
      end
      for (int pair = 0; pair < 2; pair++) begin
        level2[pair] = read_pointer[lane][1] ? level1[2*pair + 1] : level1[2*pair];
      end
      head_word[lane] = read_pointer[lane][2] ? level2[1] : level2[0];
    end
  end

  // head strobes
  // They are sampled in the even cycle, when no read moves a pointer, and
  // used by the decisions of the odd cycle that follows.
  logic [3:0] head_valid;
  logic [3:0] head_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
    end else if (state == IDLE) begin
      head_valid <= '0;
    end else if (slot_even) begin
      head_valid <= nonempty;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (slot_even && nonempty[lane]) begin
        head_strobe[lane] <= head_word[lane][32];
      end
    end
  end

  // starved lanes
  logic [5:0] empty_count [4];
  logic [3:0] starved;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst || state != RUN || nonempty[lane]) begin
        empty_count[lane] <= '0;
      end else if (empty_count[lane] != 6'(STARVE_CYCLES - 1)) begin
        empty_count[lane] <= empty_count[lane] + 6'd1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      starved[lane] = !nonempty[lane] && (empty_count[lane] == 6'(STARVE_CYCLES - 1));
    end
  end

  // lockstep checks
  logic       lanes_ready;
  logic       lockstep_lost;
  logic       all_heads;
  logic       strobe_fault;
  logic [1:0] round_index;

  assign lanes_ready = &(lane_locked & lane_enable);
  assign lockstep_lost = !lanes_ready || (|overfull) || (state == RUN && (|starved) && (|nonempty));
  assign all_heads = &head_valid;
  assign strobe_fault = all_heads && (|head_strobe) && (!(&head_strobe) || round_index != 2'd0);

  // round sequencing
  logic       odd_cycle;
  logic       round_busy;
  logic [1:0] round_slot;
  logic       loss_pending;
  logic       start_search;
  logic       start_run;
  logic       round_end;
  logic       read_now;
  logic [1:0] read_lane;
  logic [3:0] drain;

  assign odd_cycle = !slot_even;
  assign start_search = odd_cycle && state == SEARCH && run && !lockstep_lost && all_heads && (&head_strobe);
  assign start_run = odd_cycle && state == RUN && run && !round_busy && !lockstep_lost && !loss_pending
                     && all_heads && !strobe_fault;
  assign round_end = odd_cycle && round_busy && round_slot == 2'd3;
  assign read_now = start_search || start_run || (odd_cycle && round_busy);
  assign read_lane = round_busy ? round_slot : 2'd0;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      case (state)
        IDLE:    drain[lane] = nonempty[lane];
        SEARCH:  drain[lane] = odd_cycle && head_valid[lane] && !head_strobe[lane];
        default: drain[lane] = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      round_busy <= 1'b0;
      round_slot <= '0;
      round_index <= '0;
      loss_pending <= 1'b0;
      lockstep_event <= 1'b0;
    end else begin
      lockstep_event <= 1'b0;

      if (read_now) begin
        round_busy <= !round_end;
        round_slot <= read_lane + 2'd1;
      end
      if (start_search) begin
        round_index <= 2'd1;
      end else if (start_run) begin
        round_index <= round_index + 2'd1;
      end

      if (state == SEARCH || state == RUN) begin
        if (round_busy && !round_end) begin
          loss_pending <= loss_pending || lockstep_lost;
        end else if (!run) begin
          state <= IDLE;
          loss_pending <= 1'b0;
        end else if (lockstep_lost || loss_pending
                     || (state == RUN && odd_cycle && !round_busy && strobe_fault)) begin
          state <= IDLE;
          loss_pending <= 1'b0;
          lockstep_event <= 1'b1;
        end else if (start_search) begin
          state <= RUN;
        end
      end else begin
        loss_pending <= 1'b0;
        if (run && lanes_ready) begin
          state <= SEARCH;
        end else begin
          state <= IDLE;
        end
      end
    end
  end

  // read pointers
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        read_pointer[lane] <= '0;
        fifo_rptr_gray[4*lane +: 4] <= '0;
      end else if (drain[lane] || (read_now && read_lane == 2'(lane))) begin
        read_pointer[lane] <= read_pointer[lane] + 4'd1;
        fifo_rptr_gray[4*lane +: 4] <= (read_pointer[lane] + 4'd1) ^ ((read_pointer[lane] + 4'd1) >> 1);
      end
    end
  end

  // sample output
  logic [32:0] read_word;
  logic        sample_clk;

  assign read_word = head_word[read_lane];

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (read_now || rst),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_antenna <= read_lane;
    sample_i <= read_word[15:0];
    sample_q <= read_word[31:16];
    sample_strobe <= read_word[32];
    sample_restart <= start_search;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_now;
    end
  end

  assign running = (state == RUN);
  assign searching = (state == SEARCH);

endmodule
