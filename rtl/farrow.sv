// Farrow resampler
//
// The resampler works on one user instant at a time. At the start it steps the
// user's mu by the tracker's ratio, then spends one slot per antenna (two at a
// carry of 2) reading the carried samples from the buffers and shifting them
// into that antenna's four-sample history. A nine-stage pipeline evaluates the
// cubic Lagrange interpolator by Horner's rule on three shared multipliers, I
// in one cycle and Q in the next, while the pilot schedule of the instant is
// worked out alongside on antenna 0. Each Horner multiply ends in carry-save
// form and is added up, with its coefficient, in the following cycle.
module farrow
  import ulfe_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          slot_even,

  output logic          read_valid,
  output logic [1:0]    read_user,
  output logic [1:0]    read_antenna,
  output logic          read_offset,
  output logic          advance_valid,
  output logic [1:0]    advance_user,
  output logic [1:0]    advance_count,
  input  logic          read_data_valid,
  input  logic [15:0]   read_i,
  input  logic [15:0]   read_q,
  input  logic          read_frame,
  input  logic          read_gap,
  input  logic [35:0]   user_fill,

  input  logic [127:0]  user_ratio,
  input  logic [127:0]  user_freq,
  input  logic [3:0]    user_lock,
  input  logic [3:0]    window_done,
  input  logic [3:0]    window_updated,
  input  logic [3:0]    loss_taken,
  input  logic          beat_credit,

  input  logic          bus_valid,
  input  logic          bus_write,
  input  logic [15:0]   bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          bus_ready,
  output logic [31:0]   bus_rdata,

  output logic          out_valid,
  output logic [1:0]    out_user,
  output logic [1:0]    out_antenna,
  output logic [15:0]   out_i,
  output logic [15:0]   out_q,
  output logic          out_frame,
  output logic          out_loss,
  output logic          out_saturation,
  output logic          out_pilot,
  output logic [8:0]    out_pilot_index,
  output logic          out_pilot_last,
  output logic          out_lock,
  output logic          out_update,

  output logic          next_valid,
  output logic [1:0]    next_user,
  output logic [31:0]   next_freq
);

  localparam int USERS = 4;
  localparam int ANTENNAS = 4;

  // clock gate
  logic gated_clk;
  logic gate_enable;
  logic busy;
  logic wake;

  assign gate_enable = rst | busy | wake | bus_valid | (|window_done) | (|window_updated) | (|loss_taken)
                     | beat_credit;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // user registers
  logic [29:0] mu [USERS];
  logic [3:0]  pilot_enable;
  logic [3:0]  pilot_update;
  logic [15:0] pilot_offset [USERS];
  logic [9:0]  pilot_length [USERS];
  logic [15:0] pilot_period [USERS];

  logic       user_space;
  logic [1:0] bus_user;
  logic [5:0] bus_offset;
  logic       bus_owned;
  logic       bus_store;
  logic       mu_store;

  assign user_space = bus_addr[15:8] == ADDR_USER[15:8];
  assign bus_user = bus_addr[7:6];
  assign bus_offset = bus_addr[5:0];
  assign bus_owned = bus_valid && !bus_ready && user_space
                   && (bus_offset == USER_PILOT_CONTROL || bus_offset == USER_PILOT_OFFSET
                       || bus_offset == USER_PILOT_LENGTH || bus_offset == USER_PILOT_PERIOD
                       || bus_offset == USER_MU);
  assign bus_store = bus_owned && bus_write;
  assign mu_store = bus_store && bus_offset == USER_MU;

  // Pilot settings change only on a bus write, so they have a gate of their own
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (gated_clk),
    .enable      (rst | bus_store),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      pilot_enable <= '0;
      pilot_update <= '0;
      for (int c = 0; c < USERS; c++) begin
        pilot_offset[c] <= '0;
        pilot_length[c] <= 10'd1;
        pilot_period[c] <= 16'd2048;
      end
    end else if (bus_store) begin
      case (bus_offset)
        USER_PILOT_CONTROL: begin
          pilot_enable[bus_user] <= bus_wdata[0];
          pilot_update[bus_user] <= bus_wdata[1];
        end
        USER_PILOT_OFFSET: pilot_offset[bus_user] <= bus_wdata[15:0];
        USER_PILOT_LENGTH: pilot_length[bus_user] <= bus_wdata[9:0];
        USER_PILOT_PERIOD: pilot_period[bus_user] <= bus_wdata[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bus_ready <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ready <= bus_owned;
      bus_rdata <= '0;
      if (bus_owned && !bus_write) begin
        case (bus_offset)
          USER_PILOT_CONTROL: bus_rdata <= {30'd0, pilot_update[bus_user], pilot_enable[bus_user]};
          USER_PILOT_OFFSET: bus_rdata <= {16'd0, pilot_offset[bus_user]};
          USER_PILOT_LENGTH: bus_rdata <= {22'd0, pilot_length[bus_user]};
          USER_PILOT_PERIOD: bus_rdata <= {16'd0, pilot_period[bus_user]};
          USER_MU: bus_rdata <= {2'd0, mu[bus_user]};
          default: ;
        endcase
      end
    end
  end

  // Readiness, one cycle ahead. Each user's readiness, carry and next mu are
  // formed in the odd cycle before a start and registered, so the start only
  // picks among registered bits. The read-pointer advance, the end of a wait
  // and a returning credit of that cycle are counted in. A MU write of that
  // cycle keeps its user from starting, since the step was formed from the
  // old mu. Values formed in an even cycle are never used, which is why the
  // step of a start has no place here. A user waits for at least one stored
  // instant even at a carry of 0, so nothing is produced for a user that has
  // no input yet.
  logic [31:0] step_sum [USERS];
  logic [8:0]  fill_next [USERS];
  logic [3:0]  waiting_next;
  logic [2:0]  credits_next;
  logic [3:0]  ready_next;
  logic [3:0]  ready;
  logic [1:0]  step_carry [USERS];
  logic [29:0] step_mu [USERS];
  logic [3:0]  waiting;
  logic [3:0]  update_pending;
  logic [2:0]  credits;
  logic [1:0]  last_user;
  logic [1:0]  chosen;
  logic        start;
  logic [3:0]  waiting_set;

  assign credits_next = credits - 3'(start) + 3'(beat_credit);

  // A ratio of 2.0 or more is taken as just below 2.0, so the carry never exceeds 2.
  always_comb begin
    for (int c = 0; c < USERS; c++) begin
      logic [31:0] ratio;
      logic [1:0]  advance;

      ratio = user_ratio[32*c + 31] ? 32'h7FFF_FFFF : user_ratio[32*c +: 32];
      step_sum[c] = {2'b00, mu[c]} + ratio;

      // the advance of the instant before lands at the end of this cycle
      advance = (advance_valid && advance_user == 2'(c)) ? advance_count : 2'd0;
      fill_next[c] = user_fill[9*c +: 9] - 9'(advance);

      waiting_next[c] = waiting_set[c] || (waiting[c] && !window_done[c]);
      ready_next[c] = fill_next[c] != 9'd0 && fill_next[c] >= 9'(step_sum[c][31:30])
                    && !waiting_next[c] && credits_next != 3'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ready <= '0;
    end else begin
      for (int c = 0; c < USERS; c++) begin
        ready[c] <= ready_next[c] && !(mu_store && bus_user == 2'(c));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < USERS; c++) begin
      step_carry[c] <= step_sum[c][31:30];
      step_mu[c] <= step_sum[c][29:0];
    end
  end

  // round robin, starting after the last user served
  always_comb begin
    chosen = last_user;
    for (int k = USERS; k >= 1; k--) begin
      if (ready[2'(last_user + 2'(k))]) begin
        chosen = 2'(last_user + 2'(k));
      end
    end
  end

  // The gate opens a cycle after a user turns ready, which only delays a
  // start. While any user is ready the gate stays open, so a set ready bit
  // was always registered in the cycle before.
  always_ff @(posedge clk) begin
    if (rst) begin
      wake <= 1'b0;
    end else begin
      wake <= |ready_next;
    end
  end

  // step sequencer, one step per slot
  logic       active;
  logic [2:0] step;
  logic [1:0] instant_user;
  logic [1:0] instant_carry;
  logic       instant_slot;
  logic       issue;
  logic [2:0] issue_step;
  logic [1:0] issue_user;
  logic [1:0] issue_carry;
  logic       issue_double;
  logic       issue_final;

  assign start = slot_even && !active && (|ready);
  assign issue = start || (slot_even && active);
  assign issue_step = active ? step : 3'd0;
  assign issue_user = active ? instant_user : chosen;
  assign issue_carry = active ? instant_carry : step_carry[chosen];
  assign issue_double = issue_carry == 2'd2;
  assign issue_final = issue_double ? issue_step == 3'd7 : issue_step == 3'd3;

  logic        start_lock;
  logic        start_update;
  logic [15:0] start_m;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= '0;
      instant_user <= '0;
      instant_carry <= '0;
      instant_slot <= 1'b0;
      last_user <= 2'd3;
      credits <= 3'(BEAT_CREDITS);
      update_pending <= '0;
      for (int c = 0; c < USERS; c++) begin
        mu[c] <= '0;
      end
    end else begin
      if (issue) begin
        active <= !issue_final;
        step <= issue_step + 3'd1;
      end
      if (start) begin
        instant_user <= chosen;
        instant_carry <= step_carry[chosen];
        instant_slot <= !instant_slot;
        last_user <= chosen;
      end
      credits <= credits_next;
      for (int c = 0; c < USERS; c++) begin
        if (start && chosen == 2'(c)) begin
          update_pending[c] <= window_updated[c];
        end else begin
          update_pending[c] <= update_pending[c] | window_updated[c];
        end

        // a register write wins over the step of the same cycle
        if (mu_store && bus_user == 2'(c)) begin
          mu[c] <= bus_wdata[29:0];
        end else if (start && chosen == 2'(c)) begin
          mu[c] <= step_mu[c];
        end
      end
    end
  end

  // A loss clears the user's lock in the tracker only when the loss instant's
  // antenna 0 sample reaches it, about 17 cycles after that instant starts,
  // while the user's next instant can start 8 or 16 cycles after it. From the
  // read that finds the gap until the tracker takes that instant, the lock
  // that an instant of the user starts with reads 0.
  logic [USERS-1:0] lock_lost;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      start_lock <= user_lock[chosen] & ~lock_lost[chosen];
      start_update <= update_pending[chosen];
      start_m <= step_mu[chosen][29:14];
    end
  end

  // read requests, valid in the odd cycle
  logic request_valid;
  logic request_read;
  logic request_first;
  logic request_last;
  logic request_slot;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      read_valid <= 1'b0;
      advance_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      read_valid <= issue && issue_carry != 2'd0;
      advance_valid <= issue && issue_final && issue_carry != 2'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      read_user <= issue_user;
      read_antenna <= issue_double ? issue_step[2:1] : issue_step[1:0];
      read_offset <= issue_double & issue_step[0];
      advance_user <= issue_user;
      advance_count <= issue_carry;
      request_read <= issue_carry != 2'd0;
      request_first <= !issue_double || !issue_step[0];
      request_last <= !issue_double || issue_step[0];
      request_slot <= active ? instant_slot : !instant_slot;
    end
  end

  // two cycles to the buffer data
  logic       pending_valid;
  logic [1:0] pending_user;
  logic [1:0] pending_antenna;
  logic       pending_read;
  logic       pending_first;
  logic       pending_last;
  logic       pending_slot;
  logic       process_valid;
  logic [1:0] process_user;
  logic [1:0] process_antenna;
  logic       process_read;
  logic       process_first;
  logic       process_last;
  logic       process_slot;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      process_valid <= 1'b0;
    end else begin
      pending_valid <= request_valid;
      process_valid <= pending_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    pending_user <= read_user;
    pending_antenna <= read_antenna;
    pending_read <= request_read;
    pending_first <= request_first;
    pending_last <= request_last;
    pending_slot <= request_slot;
    process_user <= pending_user;
    process_antenna <= pending_antenna;
    process_read <= pending_read;
    process_first <= pending_first;
    process_last <= pending_last;
    process_slot <= pending_slot;
  end

  // lock of the next instants after a loss, set by the read that finds the gap
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lock_lost <= '0;
    end else begin
      for (int c = 0; c < USERS; c++) begin
        if (process_valid && process_read && read_gap && process_antenna == 2'd0 && process_user == 2'(c)) begin
          lock_lost[c] <= 1'b1;
        end else if (loss_taken[c]) begin
          lock_lost[c] <= 1'b0;
        end
      end
    end
  end

  // History of each user as a ring of its four antennas. The antenna in
  // process is always at the head, and the ring turns once per antenna, so it
  // is back in order at the end of every instant. A user's history reads as
  // zero until its first instant has been written back.
  logic [127:0] head [USERS];
  logic [3:0]   history_valid;
  logic [127:0] taps;
  logic [127:0] source;
  logic [127:0] shifted;

  always_comb begin
    if (!process_first) begin
      source = taps;
    end else if (history_valid[process_user]) begin
      source = head[process_user];
    end else begin
      source = '0;
    end

    if (!process_read) begin
      shifted = source;
    end else if (read_gap) begin
      shifted = {read_q, read_i, 96'd0};
    end else begin
      shifted = {read_q, read_i, source[127:32]};
    end
  end

  logic taps_clk;

  clock_gate u_taps_gate (
    .clk         (gated_clk),
    .enable      (process_valid),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    taps <= shifted;
  end

  // Each ring has its own clock gate, which saves the enable muxes of 512 flops.
  for (genvar c = 0; c < USERS; c++) begin : history
    logic         turn_clk;
    logic [127:0] ring [ANTENNAS];

    clock_gate u_gate (
      .clk         (gated_clk),
      .enable      (process_valid && process_last && process_user == 2'(c)),
      .test_enable (scan_en),
      .gated_clk   (turn_clk)
    );

    always_ff @(posedge turn_clk) begin
      ring[0] <= ring[1];
      ring[1] <= ring[2];
      ring[2] <= ring[3];
      ring[3] <= shifted;
    end

    assign head[c] = ring[0];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      history_valid <= '0;
    end else if (process_valid && process_last && process_antenna == 2'd3) begin
      history_valid[process_user] <= 1'b1;
    end
  end

  // instant flags, from antenna 0
  logic instant_frame;
  logic instant_loss;

  always_ff @(posedge gated_clk) begin
    if (process_valid && process_antenna == 2'd0) begin
      if (process_first) begin
        instant_frame <= process_read & read_frame;
        instant_loss <= process_read & read_gap;
      end else begin
        instant_frame <= instant_frame | (process_read & read_frame);
        instant_loss <= instant_loss | (process_read & read_gap);
      end
    end
  end

  // pilot schedule, first cycle
  logic        count_started [USERS];
  logic [19:0] instant_count [USERS];
  logic        window_open [USERS];
  logic [15:0] pilot_phase [USERS];

  logic        pilot_first_valid;
  logic [1:0]  pilot_first_user;
  logic        pilot_first_slot;
  logic        pilot_second_valid;
  logic [1:0]  pilot_user;
  logic        pilot_slot;
  logic        next_started;
  logic [19:0] next_count;
  logic        offset_reached;
  logic        open_kept;
  logic [15:0] phase_step;
  logic        phase_wrap;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pilot_first_valid <= 1'b0;
      pilot_second_valid <= 1'b0;
    end else begin
      pilot_first_valid <= process_valid && process_last && process_antenna == 2'd0;
      pilot_second_valid <= pilot_first_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    pilot_first_user <= process_user;
    pilot_first_slot <= process_slot;
    pilot_user <= pilot_first_user;
    pilot_slot <= pilot_first_slot;
  end

  always_ff @(posedge gated_clk) begin
    logic [19:0] counted;

    counted = instant_frame ? 20'd0 : instant_count[pilot_first_user] + 20'd1;
    next_started <= count_started[pilot_first_user] | instant_frame;
    next_count <= counted;
    offset_reached <= counted == {4'd0, pilot_offset[pilot_first_user]};
    open_kept <= window_open[pilot_first_user] && counted != 20'd0;
    phase_step <= pilot_phase[pilot_first_user] + 16'd1;
    phase_wrap <= {1'b0, pilot_phase[pilot_first_user]} + 17'd1 >= {1'b0, pilot_period[pilot_first_user]};
  end

  // pilot schedule, second cycle
  logic        now_open;
  logic [15:0] now_phase;
  logic        now_pilot;
  logic        now_last;

  assign now_open = offset_reached | open_kept;
  assign now_phase = (offset_reached || phase_wrap) ? 16'd0 : phase_step;
  assign now_pilot = pilot_enable[pilot_user] && next_started && now_open
                   && now_phase < {6'd0, pilot_length[pilot_user]};
  assign now_last = now_pilot && now_phase == {6'd0, pilot_length[pilot_user] - 10'd1};

  // the last instant of a window waits for the tracker
  always_comb begin
    for (int c = 0; c < USERS; c++) begin
      waiting_set[c] = pilot_second_valid && pilot_user == 2'(c) && now_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      waiting <= waiting_next;
    end
  end

  // the schedule state moves once an instant
  logic schedule_clk;

  clock_gate u_schedule_gate (
    .clk         (gated_clk),
    .enable      (rst | pilot_second_valid),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (rst) begin
      for (int c = 0; c < USERS; c++) begin
        count_started[c] <= 1'b0;
        instant_count[c] <= '0;
        window_open[c] <= 1'b0;
        pilot_phase[c] <= '0;
      end
    end else begin
      for (int c = 0; c < USERS; c++) begin
        if (pilot_second_valid && pilot_user == 2'(c)) begin
          count_started[c] <= next_started;
          instant_count[c] <= next_count;
          window_open[c] <= now_open;
          pilot_phase[c] <= now_phase;
        end
      end
    end
  end

  // Instant context, two slots. A slot is filled once the pilot schedule is
  // known and read up to the last output of its instant. The instant after
  // next cannot reach the same slot before that. The frequency is only read
  // for the announcement to the NCO, long before the instant after next
  // starts, so it is written at the start.
  logic [31:0] context_freq [2];
  logic        context_lock [2];
  logic        context_update [2];
  logic [15:0] context_m [2];
  logic        context_frame [2];
  logic        context_loss [2];
  logic        context_pilot [2];
  logic [8:0]  context_index [2];
  logic        context_last [2];

  always_ff @(posedge gated_clk) begin
    if (start) begin
      context_freq[!instant_slot] <= user_freq[32*chosen +: 32];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pilot_second_valid) begin
      context_lock[pilot_slot] <= start_lock;
      context_update[pilot_slot] <= start_update;
      context_m[pilot_slot] <= start_m;
      context_frame[pilot_slot] <= instant_frame;
      context_loss[pilot_slot] <= instant_loss;
      context_pilot[pilot_slot] <= now_pilot;
      context_index[pilot_slot] <= now_phase[8:0];
      context_last[pilot_slot] <= now_last;
    end
  end

  // interpolation launch, I then Q
  logic       launch;
  logic       launch_q;
  logic [1:0] launch_user;
  logic [1:0] launch_antenna;
  logic       launch_slot;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      launch <= 1'b0;
      launch_q <= 1'b0;
    end else begin
      launch <= process_valid && process_last;
      launch_q <= launch;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (process_valid && process_last) begin
      launch_user <= process_user;
      launch_antenna <= process_antenna;
      launch_slot <= process_slot;
    end
  end

  // stage tags: valid, Q, user, antenna, context slot
  typedef struct packed {
    logic       valid;
    logic       q;
    logic [1:0] user;
    logic [1:0] antenna;
    logic       slot;
  } tag_t;

  tag_t first_tag;
  tag_t second_tag;
  tag_t third_tag;
  tag_t fourth_tag;
  tag_t fifth_tag;
  tag_t sixth_tag;
  tag_t seventh_tag;
  tag_t eighth_tag;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      first_tag <= '0;
      second_tag <= '0;
      third_tag <= '0;
      fourth_tag <= '0;
      fifth_tag <= '0;
      sixth_tag <= '0;
      seventh_tag <= '0;
      eighth_tag <= '0;
    end else begin
      first_tag <= {launch | launch_q, launch_q, launch_user, launch_antenna, launch_slot};
      second_tag <= first_tag;
      third_tag <= second_tag;
      fourth_tag <= third_tag;
      fifth_tag <= fourth_tag;
      sixth_tag <= fifth_tag;
      seventh_tag <= sixth_tag;
      eighth_tag <= seventh_tag;
    end
  end

  // Full-width products and sums. Their low bits are dropped by the shifts.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] scaled3;
  logic signed [34:0] scaled1;
  logic [36:0]        horner2;
  logic [36:0]        horner3;
  logic [36:0]        horner4;
  /* verilator lint_on UNUSEDSIGNAL */

  // coefficient sums
  logic signed [15:0] tap [4];
  logic signed [18:0] sum3;
  logic signed [18:0] sum2;
  logic signed [19:0] sum1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tap[k] = launch_q ? taps[32*k + 16 +: 16] : taps[32*k +: 16];
    end
  end

  assign sum3 = (19'(tap[3]) - 19'(tap[0])) + 19'sd3 * (19'(tap[1]) - 19'(tap[2]));
  assign sum2 = 19'sd2 * (19'(tap[0]) - 19'sd2 * 19'(tap[1]) + 19'(tap[2]));
  assign sum1 = 20'sd6 * 20'(tap[2]) - 20'sd2 * 20'(tap[0]) - 20'sd3 * 20'(tap[1]) - 20'(tap[3]);

  logic signed [18:0] first_sum3;
  logic signed [18:0] first_c2;
  logic signed [19:0] first_sum1;
  logic signed [15:0] first_x1;

  always_ff @(posedge gated_clk) begin
    first_sum3 <= sum3;
    first_c2 <= sum2;
    first_sum1 <= sum1;
    first_x1 <= tap[1];
  end

  // divisions by six

  // The constant 21845 is 0x5555, so each product is eight shifted copies
  // summed in one adder tree, with a single carry chain at its end.
  assign scaled3 = (35'(first_sum3) <<< 14) + (35'(first_sum3) <<< 12) + (35'(first_sum3) <<< 10)
                 + (35'(first_sum3) <<< 8) + (35'(first_sum3) <<< 6) + (35'(first_sum3) <<< 4)
                 + (35'(first_sum3) <<< 2) + 35'(first_sum3);
  assign scaled1 = (35'(first_sum1) <<< 14) + (35'(first_sum1) <<< 12) + (35'(first_sum1) <<< 10)
                 + (35'(first_sum1) <<< 8) + (35'(first_sum1) <<< 6) + (35'(first_sum1) <<< 4)
                 + (35'(first_sum1) <<< 2) + 35'(first_sum1);

  logic signed [18:0] second_c3;
  logic signed [18:0] second_c2;
  logic signed [18:0] second_c1;
  logic signed [15:0] second_x1;

  always_ff @(posedge gated_clk) begin
    second_c3 <= scaled3[33:15];
    second_c2 <= first_c2;
    second_c1 <= scaled1[33:15];
    second_x1 <= first_x1;
  end

  // Horner multipliers. A product by M leaves as nine radix-4 Booth rows,
  // reduced by full adders to a sum and a carry row, and the following cycle
  // adds these with the step's coefficient. Sums are taken modulo 2^37, which
  // keeps every bit that a step uses.
  typedef struct packed {
    logic [36:0] carry;
    logic [36:0] sum;
  } partial_t;

  function automatic partial_t compress(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    partial_t result;

    result.sum = a ^ b ^ c;
    result.carry = {(a[35:0] & b[35:0]) | (a[35:0] & c[35:0]) | (b[35:0] & c[35:0]), 1'b0};
    return result;
  endfunction

  function automatic partial_t multiply(input logic signed [20:0] multiplicand, input logic [15:0] m);
    logic [18:0]        bits;
    logic               one;
    logic               two;
    logic               negative;
    logic               carried;
    logic signed [21:0] picked;
    logic [36:0]        row [9];
    partial_t           level1 [3];
    partial_t           level2 [2];
    partial_t           level3;

    // digit j reads m[2j+1], m[2j] and m[2j-1]
    bits = {2'b00, m, 1'b0};
    carried = 1'b0;
    for (int j = 0; j < 9; j++) begin
      one = bits[2*j + 1] ^ bits[2*j];
      two = (bits[2*j + 2] & !bits[2*j + 1] & !bits[2*j]) | (!bits[2*j + 2] & bits[2*j + 1] & bits[2*j]);
      negative = bits[2*j + 2] & !(bits[2*j + 1] & bits[2*j]);
      picked = one ? 22'(multiplicand) : (two ? 22'(multiplicand) <<< 1 : 22'sd0);
      picked = picked ^ {22{negative}};
      row[j] = 37'(picked) << (2 * j);

      // the +1 of a negated row rides in the free low bits of the next row
      if (j > 0) begin
        row[j][2*j - 2] = carried;
      end
      carried = negative;
    end

    // M is unsigned, so the top digit is never negative
    level1[0] = compress(row[0], row[1], row[2]);
    level1[1] = compress(row[3], row[4], row[5]);
    level1[2] = compress(row[6], row[7], row[8]);
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry);
    level3 = compress(level2[0].sum, level2[0].carry, level2[1].sum);
    return compress(level3.sum, level3.carry, level2[1].carry);
  endfunction

  // t2, product in the first cycle
  partial_t           third_product;
  logic signed [18:0] third_c2;
  logic signed [18:0] third_c1;
  logic signed [15:0] third_x1;

  always_ff @(posedge gated_clk) begin
    third_product <= multiply(21'(second_c3), context_m[second_tag.slot]);
    third_c2 <= second_c2;
    third_c1 <= second_c1;
    third_x1 <= second_x1;
  end

  // t2, sum in the second cycle
  assign horner2 = third_product.sum + third_product.carry + (37'(third_c2) << 16);

  logic signed [19:0] fourth_t2;
  logic signed [18:0] fourth_c1;
  logic signed [15:0] fourth_x1;

  always_ff @(posedge gated_clk) begin
    fourth_t2 <= horner2[35:16];
    fourth_c1 <= third_c1;
    fourth_x1 <= third_x1;
  end

  // t1
  partial_t           fifth_product;
  logic signed [18:0] fifth_c1;
  logic signed [15:0] fifth_x1;

  always_ff @(posedge gated_clk) begin
    fifth_product <= multiply(21'(fourth_t2), context_m[fourth_tag.slot]);
    fifth_c1 <= fourth_c1;
    fifth_x1 <= fourth_x1;
  end

  assign horner3 = fifth_product.sum + fifth_product.carry + (37'(fifth_c1) << 16);

  logic signed [20:0] sixth_t1;
  logic signed [15:0] sixth_x1;

  always_ff @(posedge gated_clk) begin
    sixth_t1 <= horner3[36:16];
    sixth_x1 <= fifth_x1;
  end

  // final step folds in 4 x1 + 2 and the shift by two
  partial_t           seventh_product;
  logic signed [15:0] seventh_x1;

  always_ff @(posedge gated_clk) begin
    seventh_product <= multiply(sixth_t1, context_m[sixth_tag.slot]);
    seventh_x1 <= sixth_x1;
  end

  assign horner4 = seventh_product.sum + seventh_product.carry + (37'(20'sd4 * seventh_x1 + 20'sd2) << 16);

  logic signed [18:0] eighth_w;

  always_ff @(posedge gated_clk) begin
    eighth_w <= horner4[36:18];
  end

  // saturate and pair I with Q
  logic signed [15:0] clipped;
  logic               clipping;
  logic [15:0]        held_i;
  logic               held_saturation;

  always_comb begin
    clipping = 1'b1;
    if (eighth_w > 19'sd32767) begin
      clipped = 16'sh7FFF;
    end else if (eighth_w < -19'sd32768) begin
      clipped = 16'sh8000;
    end else begin
      clipped = eighth_w[15:0];
      clipping = 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (eighth_tag.valid && !eighth_tag.q) begin
      held_i <= clipped;
      held_saturation <= clipping;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= eighth_tag.valid && eighth_tag.q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (eighth_tag.valid && eighth_tag.q) begin
      out_user <= eighth_tag.user;
      out_antenna <= eighth_tag.antenna;
      out_i <= held_i;
      out_q <= clipped;
      out_saturation <= held_saturation | clipping;
      out_frame <= context_frame[eighth_tag.slot];
      out_loss <= context_loss[eighth_tag.slot];
      out_pilot <= context_pilot[eighth_tag.slot];
      out_pilot_index <= context_index[eighth_tag.slot];
      out_pilot_last <= context_last[eighth_tag.slot];
      out_lock <= context_lock[eighth_tag.slot];
      out_update <= context_update[eighth_tag.slot];
    end
  end

  // The NCO steps the phase and reads its table in the four cycles before
  // antenna 0 arrives, so we announce each instant when the I of antenna 0
  // leaves the fifth stage.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= fifth_tag.valid && !fifth_tag.q && fifth_tag.antenna == 2'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fifth_tag.valid && !fifth_tag.q && fifth_tag.antenna == 2'd0) begin
      next_user <= fifth_tag.user;
      next_freq <= context_freq[fifth_tag.slot];
    end
  end

  assign busy = active | request_valid | pending_valid | process_valid | pilot_first_valid
              | pilot_second_valid | launch | launch_q | first_tag.valid | second_tag.valid
              | third_tag.valid | fourth_tag.valid | fifth_tag.valid | sixth_tag.valid
              | seventh_tag.valid | eighth_tag.valid | out_valid | next_valid | bus_ready;

endmodule
