// Stream sink: drives m_axis_tready and checks every beat against its user's expected stream
module tb_stream_sink (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [127:0] tdata,
  input  logic [7:0]   tuser,
  input  logic         tvalid,
  output logic         tready
);

  localparam int MOST_BEATS = 8192;

  // TUSER.loss within a line of the expected stream
  localparam int LOSS = 134;

  typedef enum int {ALWAYS, RANDOM, HELD_LOW} ready_t;

  logic [135:0] expected [0:4*MOST_BEATS-1];
  int expected_count [4] = '{default: 0};

  // Beats past the end of the expected stream are normal when the lanes fall back to training words
  bit surplus_allowed = 1'b0;

  ready_t ready_mode = ALWAYS;
  int ready_low_percent = 0;
  int low_left = 0;

  // progress of each user
  int next [4] = '{default: 0};
  int since_restart [4] = '{default: 0};
  int since_gap [4] = '{default: 0};
  int restarts [4] = '{default: 0};
  int gaps [4] = '{default: 0};
  int surplus [4] = '{default: 0};
  realtime restart_time [4] = '{default: 0.0};
  int taken [4] = '{default: 0};
  bit complete = 1'b0;

  // The next beat must restart the stream (after a core reset)
  bit restart_due [4] = '{default: 1'b0};

  // A beat with loss may restart the stream (lane resets and realignment)
  bit restart_allowed [4] = '{default: 1'b0};

  // A beat with loss may follow dropped instants. gap_skip is the drop count read for the
  // user, or -1 while it is unknown.
  bit gap_allowed [4] = '{default: 1'b0};
  int gap_skip [4] = '{default: -1};
  int zero_beats [4] = '{default: 0};

  // Comparison of a user ends at its next beat with loss, for a stream that the model cannot
  // follow past that point. Its beats are still counted.
  bit end_at_loss [4] = '{default: 1'b0};
  bit ended [4] = '{default: 1'b0};

  task automatic load(string folder, int count0, int count1, int count2, int count3);
    int counts [4] = '{count0, count1, count2, count3};

    for (int user = 0; user < 4; user++) begin
      if (counts[user] > MOST_BEATS) begin
        tb_report::fatal($sformatf("%s holds %0d beats of user %0d, more than %0d", folder, counts[user], user, MOST_BEATS));
      end
      $readmemh($sformatf("%s/beats_u%0d.hex", folder, user), expected, user * MOST_BEATS);
      expected_count[user] = counts[user];
    end
  endtask

  function automatic void allow_restart(logic [3:0] users);
    for (int user = 0; user < 4; user++) begin
      if (users[user]) restart_allowed[user] = 1'b1;
    end
  endfunction

  function automatic bit restarted(int beats_after);
    for (int user = 0; user < 4; user++) begin
      if (restart_due[user] || restart_allowed[user] || since_restart[user] < beats_after) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string show(logic [135:0] beat);
    return $sformatf("tuser %02h tdata %032h", beat[135:128], beat[127:0]);
  endfunction

  // After dropped instants the resampler history restarts from zero. With mu held at zero
  // (ratio one) an output is the second oldest of the four samples, so the first two beats
  // after the gap are zero and the rest match the unbroken stream.
  function automatic void compare(int user, logic [135:0] seen, bit zero_data, bit loss);
    logic [135:0] wanted;

    if (next[user] >= expected_count[user]) begin
      tb_report::error($sformatf("user %0d beat %0d: past the %0d beats of the expected stream (%s)",
                                 user, next[user], expected_count[user], show(seen)));
      return;
    end
    wanted = expected[user * MOST_BEATS + next[user]];
    if (zero_data) wanted[127:0] = '0;
    if (loss) wanted[LOSS] = 1'b1;
    if (seen !== wanted) begin
      tb_report::error($sformatf("user %0d beat %0d: expected %s, seen %s", user, next[user], show(wanted), show(seen)));
    end
  endfunction

  function automatic void take(logic [135:0] seen);
    int user = int'(seen[129:128]);
    bit loss = seen[LOSS];

    taken[user]++;
    if (end_at_loss[user] && loss) ended[user] = 1'b1;
    if (ended[user]) return;
    if (next[user] >= expected_count[user] && surplus_allowed) begin
      surplus[user]++;
      return;
    end

    // restart from the first beat
    if (restart_due[user] || (loss && next[user] > 0 && restart_allowed[user])) begin
      next[user] = 0;
      zero_beats[user] = 0;
      if (!loss) tb_report::error($sformatf("user %0d: the first beat after a restart lacks loss", user));
      compare(user, seen, 1'b0, 1'b0);
      restart_due[user] = 1'b0;
      restart_allowed[user] = 1'b0;
      restarts[user]++;
      restart_time[user] = $realtime;
      next[user] = 1;
      since_restart[user] = 1;
      since_gap[user]++;
      return;
    end

    // continuation after dropped instants
    if (loss && next[user] > 0 && gap_allowed[user]) begin
      if (gap_skip[user] < 0) begin
        tb_report::error($sformatf("user %0d: loss after beat %0d with no drop count known", user, next[user] - 1));
      end else begin
        next[user] += gap_skip[user];
      end
      gap_skip[user] = -1;
      zero_beats[user] = 2;
      gaps[user]++;
      since_gap[user] = 0;
    end

    compare(user, seen, zero_beats[user] > 0, zero_beats[user] == 2);
    if (zero_beats[user] > 0) zero_beats[user]--;
    next[user]++;
    since_restart[user]++;
    since_gap[user]++;

    complete = 1'b1;
    for (int other = 0; other < 4; other++) begin
      if (next[other] < expected_count[other]) complete = 1'b0;
    end
  endfunction

  function automatic void ready_always();
    ready_mode = ALWAYS;
  endfunction

  // Short bursts of m_axis_tready low, started in this share of cycles
  function automatic void ready_random(int percent);
    ready_low_percent = percent;
    ready_mode = RANDOM;
  endfunction

  function automatic void hold_ready_low();
    ready_mode = HELD_LOW;
  endfunction

  function automatic logic ready_next();
    case (ready_mode)
      ALWAYS: return 1'b1;
      HELD_LOW: return 1'b0;
      default: begin
        if (low_left > 0) begin
          low_left--;
          return 1'b0;
        end
        if ($urandom_range(99) < ready_low_percent) begin
          low_left = $urandom_range(11);
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  // A core reset restarts every stream
  always @(posedge reset_n) begin
    for (int user = 0; user < 4; user++) begin
      restart_due[user] = 1'b1;
      restart_allowed[user] = 1'b0;
      gap_skip[user] = -1;
      zero_beats[user] = 0;
    end
  end

  // protocol checks and beat capture
  logic held = 1'b0;
  logic [135:0] held_beat = '0;
  int reset_cycles = 0;
  bit reset_between = 1'b0;

  initial tready = 1'b0;

  always @(posedge clock) begin
    if (!reset_n) reset_cycles++;
    else reset_cycles = 0;

    // The reset goes through a synchronizer first
    if (reset_cycles > 6 && tvalid) tb_report::error("m_axis_tvalid high in core reset");

    if (held && reset_n && !reset_between && !(tvalid && {tuser, tdata} === held_beat)) begin
      tb_report::error($sformatf("beat withdrawn or changed before it was taken: held %s, now valid %b with %s",
                                 show(held_beat), tvalid, show({tuser, tdata})));
    end
    held = tvalid && !tready;
    held_beat = {tuser, tdata};
    reset_between = !reset_n;

    // A beat taken as the core reset arrives belongs to the old stream, which the reset ends
    if (tvalid && tready && reset_n) take({tuser, tdata});

    tready <= ready_next();
  end

  // Back to the state at time zero, between the tests of a run
  function automatic void clear();
    for (int entry = 0; entry < 4 * MOST_BEATS; entry++) expected[entry] = '0;
    expected_count = '{default: 0};
    surplus_allowed = 1'b0;
    ready_mode = ALWAYS;
    ready_low_percent = 0;
    low_left = 0;
    next = '{default: 0};
    since_restart = '{default: 0};
    since_gap = '{default: 0};
    restarts = '{default: 0};
    gaps = '{default: 0};
    surplus = '{default: 0};
    restart_time = '{default: 0.0};
    taken = '{default: 0};
    complete = 1'b0;
    restart_due = '{default: 1'b0};
    restart_allowed = '{default: 1'b0};
    gap_allowed = '{default: 1'b0};
    gap_skip = '{default: -1};
    zero_beats = '{default: 0};
    end_at_loss = '{default: 1'b0};
    ended = '{default: 1'b0};
    held = 1'b0;
    held_beat = '0;
    reset_cycles = 0;
    reset_between = 1'b0;
  endfunction

endmodule
