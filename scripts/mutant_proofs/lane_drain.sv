// One lane and the core's lane side: no FIFO entry written in a lane logic reset is used
module lane_drain #(
  parameter int LANE = 2,
  parameter bit RESET_LOADS = 1'b1,
  parameter int LOCK_LEMMA = 0
) (
  input  logic        clk,
  input  logic        lane_clock,
  input  logic        lane_tick,
  input  logic        core_rst_n,
  input  logic [3:0]  rx_data,
  input  logic        rx_strobe,
  input  logic [3:0]  other_toggle,
  input  logic [3:0]  other_ack,
  input  logic [3:0]  other_locked,
  input  logic [1055:0] other_data,
  input  logic [15:0] other_wptr_gray,
  input  logic [3:0]  lane_reset,
  input  logic        run,
  input  logic [3:0]  lane_enable,
  output logic        proof_bad
);

  // Each step is one core cycle. The netlist edit turns every flop on
  // lane_clock into a flop of clk that moves on lane_tick. rx_fclk runs at
  // 491.52 MHz against 1.125 GHz, so two lane edges are at least two core
  // cycles apart, and a lane clock may stop at any time.

  // the lane and the core's lane control and input scheduler, as in the top level
  logic        core_rst;
  logic [3:0]  reset_req;
  logic        reset_ack;
  logic        word_toggle;
  logic        locked;
  logic [263:0] fifo_data;
  logic [3:0]  fifo_wptr_gray;
  logic [15:0] fifo_rptr_gray;
  logic [3:0]  lane_alive;
  logic [3:0]  lane_in_reset;
  logic [3:0]  lane_locked;
  logic [3:0]  clock_dead_event;
  logic        slot_even;
  logic        sample_valid;
  logic [1:0]  sample_antenna;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_strobe;
  logic        sample_restart;
  logic        running;
  logic        searching;
  logic        lockstep_event;
  logic [3:0]  toggle_all;
  logic [3:0]  ack_all;
  logic [3:0]  locked_all;
  logic [1055:0] data_all;
  logic [15:0] wptr_gray_all;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  lane_rx u_lane (
    .rx_fclk        (lane_clock),
    .rx_data        (rx_data),
    .rx_strobe      (rx_strobe),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .reset_req      (reset_req[LANE]),
    .reset_ack      (reset_ack),
    .word_toggle    (word_toggle),
    .locked         (locked),
    .fifo_data      (fifo_data),
    .fifo_wptr_gray (fifo_wptr_gray),
    .fifo_rptr_gray (fifo_rptr_gray[4*LANE +: 4])
  );

  // the other three lanes are free inputs
  always_comb begin
    toggle_all = other_toggle;
    ack_all = other_ack;
    locked_all = other_locked;
    data_all = other_data;
    wptr_gray_all = other_wptr_gray;
    toggle_all[LANE] = word_toggle;
    ack_all[LANE] = reset_ack;
    locked_all[LANE] = locked;
    data_all[264*LANE +: 264] = fifo_data;
    wptr_gray_all[4*LANE +: 4] = fifo_wptr_gray;
  end

  lane_control u_lane_control (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (1'b0),
    .word_toggle      (toggle_all),
    .reset_ack        (ack_all),
    .locked           (locked_all),
    .lane_reset       (lane_reset),
    .reset_req        (reset_req),
    .lane_alive       (lane_alive),
    .lane_in_reset    (lane_in_reset),
    .lane_locked      (lane_locked),
    .clock_dead_event (clock_dead_event)
  );

  input_sched u_input_sched (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (1'b0),
    .fifo_data      (data_all),
    .fifo_wptr_gray (wptr_gray_all),
    .fifo_rptr_gray (fifo_rptr_gray),
    .run            (run),
    .lane_enable    (lane_enable),
    .lane_locked    (lane_locked),
    .slot_even      (slot_even),
    .sample_valid   (sample_valid),
    .sample_antenna (sample_antenna),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_strobe  (sample_strobe),
    .sample_restart (sample_restart),
    .running        (running),
    .searching      (searching),
    .lockstep_event (lockstep_event)
  );

  // Lock delay lemma
  // A lock takes eight matching words at one phase once the logic reset has
  // fallen, 29 lane edges at the least. LOCK_LEMMA 1 proves that no lock
  // comes within SETTLE_TICKS edges, and LOCK_LEMMA 2 takes that as a rule,
  // so that the proof can leave the lane's lock search free.
  localparam int SETTLE_TICKS = 16;

  logic [4:0] since_release = 5'(SETTLE_TICKS);
  logic       early_lock;

  always_ff @(posedge clk) begin
    if (lane_tick) begin
      if (u_lane.logic_rst) begin
        since_release <= '0;
      end else if (since_release != 5'(SETTLE_TICKS)) begin
        since_release <= since_release + 5'd1;
      end
    end
  end

  assign early_lock = lane_tick && !u_lane.logic_rst && !u_lane.locked && (|u_lane.lock_found)
                      && since_release != 5'(SETTLE_TICKS);

  // Environment: a core reset of at least 21 ns (23 core cycles) first, and
  // every later one as long; lane edges at least two core cycles apart.
  localparam int RESET_CYCLES = 23;

  logic       ready = 1'b0;
  logic [5:0] held = '0;
  logic       ticked = 1'b0;
  logic       environment_ok;
  logic       kept = 1'b1;

  always_ff @(posedge clk) begin
    ticked <= lane_tick;
    held <= !core_rst_n ? ((held == 6'(RESET_CYCLES)) ? held : held + 6'd1) : '0;
    if (!core_rst_n && held == 6'(RESET_CYCLES - 1)) ready <= 1'b1;
    kept <= kept && environment_ok;
  end

  assign environment_ok = (ready || !core_rst_n) && !(core_rst_n && held != '0 && held < 6'(RESET_CYCLES))
                          && !(lane_tick && ticked) && !(LOCK_LEMMA == 2 && early_lock);

  // FIFO entries of the lane written in its logic reset and not written since
  // An entry counts as written whenever its clock gate is enabled, so the
  // marks follow the RTL's own gate enable and not a copy of its terms.
  logic [7:0] entry_write;
  logic [7:0] stale = '0;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    assign entry_write[e] = u_lane.g_entry[e].u_gate.enable;
  end

  always_ff @(posedge clk) begin
    if (lane_tick) begin
      for (int e = 0; e < 8; e++) begin
        if (entry_write[e]) begin
          stale[e] <= u_lane.logic_rst;
        end
      end
    end
  end

  // The scheduler uses a lane's head word in two places: the sample
  // registers, which also load in every cycle of core reset, and a head
  // strobe taken with its valid bit outside idle and reset. Neither may meet
  // a stale entry of the lane. With RESET_LOADS off, the loads in core reset
  // do not count, because the reset clears sample_valid and the filterbank
  // takes a sample only with it.
  logic [2:0] head;
  logic       read;
  logic       strobe_taken;
  logic       used;

  assign head = u_input_sched.read_pointer[LANE][2:0];
  assign read = (u_input_sched.read_now || core_rst) && u_input_sched.read_lane == 2'(LANE);
  assign strobe_taken = slot_even && u_input_sched.nonempty[LANE] && u_input_sched.state != 2'd0;
  assign used = (read && (RESET_LOADS || !core_rst)) || (!core_rst && strobe_taken);
  assign proof_bad = kept && environment_ok && ((LOCK_LEMMA == 1) ? early_lock : ready && used && stale[head]);

endmodule
