// Converter model of the four lanes: forwarded clocks, DDR nibbles and frame strobes
module tb_lanes (
  output logic [3:0]      clock,
  output logic [3:0][3:0] data,
  output logic [3:0]      strobe
);

  localparam logic [31:0] TRAINING_WORD = 32'h1E2D_3C4B;
  localparam int MOST_ROUNDS = 16384;

  typedef enum int {QUIET, TRAINING, FRAMES} content_t;

  // case data, the four words of a round in turn
  logic [32:0] rounds [0:4*MOST_ROUNDS-1];
  int round_count = 0;
  bit repeat_frames = 0;

  localparam real CLOCK_PERIOD = 2.034505;

  // settings
  real period [4] = '{default: CLOCK_PERIOD};
  real phase [4] = '{default: 0.0};
  bit running [4] = '{default: 1'b0};
  int offset [4] = '{default: 0};
  content_t content [4] = '{default: QUIET};

  // Training words still to go before round 0, or -1 when no frame start is pending
  int lead_in [4] = '{default: -1};

  // word and nibble state
  int round [4] = '{default: 0};
  logic [32:0] word [4] = '{default: '0};
  int nibble [4] = '{default: 0};
  bit resync [4] = '{default: 1'b0};

  // record for the scenarios
  int frames_begun [4] = '{default: 0};
  realtime frame_time [4] = '{default: 0.0};
  int window_first = -1;
  int window_last = -1;
  realtime window_start [4] = '{default: 0.0};
  realtime window_end [4] = '{default: 0.0};

  task automatic load(string folder, int count, bit repeating);
    if (count > MOST_ROUNDS) tb_report::fatal($sformatf("%s holds %0d rounds, more than %0d", folder, count, MOST_ROUNDS));
    $readmemh({folder, "/lanes.hex"}, rounds);
    round_count = count;
    repeat_frames = repeating;
  endtask

  // word selection
  function automatic logic [32:0] next_word(int lane);
    logic [32:0] value;

    if (lead_in[lane] > 0) begin
      lead_in[lane]--;
      return {1'b0, TRAINING_WORD};
    end
    if (lead_in[lane] == 0) begin
      lead_in[lane] = -1;
      content[lane] = FRAMES;
      round[lane] = 0;
    end

    case (content[lane])
      QUIET: return '0;
      TRAINING: return {1'b0, TRAINING_WORD};
      default: begin
        value = rounds[4 * round[lane] + lane];
        if (round[lane] == 0) begin
          frames_begun[lane]++;
          frame_time[lane] = $realtime;
        end
        if (round[lane] == window_first) window_start[lane] = $realtime;
        if (round[lane] == window_last) window_end[lane] = $realtime;
        round[lane]++;
        if (round[lane] == round_count) begin
          round[lane] = 0;
          if (!repeat_frames) content[lane] = TRAINING;
        end
        return value;
      end
    endcase
  endfunction

  // A word starts at the nibble whose count matches the lane's offset
  function automatic void next_nibble(int lane, bit rising);
    int place;

    if (rising && resync[lane]) begin
      nibble[lane] = 0;
      resync[lane] = 1'b0;
    end
    place = (nibble[lane] + 8 - offset[lane]) % 8;
    if (place == 0) word[lane] = next_word(lane);
    data[lane] = word[lane][4*place +: 4];
    strobe[lane] = word[lane][32];
    nibble[lane] = (nibble[lane] + 1) % 8;
  endfunction

  // Edge times accumulate in real numbers, so rounding to the time precision never drifts.
  // Data change a quarter period away from each clock next_edge.
  task automatic drive(int lane);
    realtime next_edge;

    forever begin
      wait (running[lane]);
      next_edge = $realtime + phase[lane];
      while (running[lane]) begin
        #(next_edge - $realtime) next_nibble(lane, 1'b1);
        next_edge += period[lane] / 4;
        #(next_edge - $realtime) clock[lane] = 1'b1;
        next_edge += period[lane] / 4;
        #(next_edge - $realtime) next_nibble(lane, 1'b0);
        next_edge += period[lane] / 4;
        #(next_edge - $realtime) clock[lane] = 1'b0;
        next_edge += period[lane] / 4;
      end
    end
  endtask

  initial begin
    clock = '0;
    data = '0;
    strobe = '0;
    fork
      drive(0);
      drive(1);
      drive(2);
      drive(3);
    join_none
  end

  // Back to the state at time zero, for the next test of a run. The clocks must have been stopped
  // a full cycle before, so that no drive loop is still in a cycle.
  function automatic void clear();
    for (int entry = 0; entry < 4 * MOST_ROUNDS; entry++) rounds[entry] = '0;
    round_count = 0;
    repeat_frames = 1'b0;
    period = '{default: CLOCK_PERIOD};
    phase = '{default: 0.0};
    running = '{default: 1'b0};
    offset = '{default: 0};
    content = '{default: QUIET};
    lead_in = '{default: -1};
    round = '{default: 0};
    word = '{default: '0};
    nibble = '{default: 0};
    resync = '{default: 1'b0};
    frames_begun = '{default: 0};
    frame_time = '{default: 0.0};
    window_first = -1;
    window_last = -1;
    window_start = '{default: 0.0};
    window_end = '{default: 0.0};
    clock = '0;
    data = '0;
    strobe = '0;
  endfunction

  // controls
  function automatic real word_period(int lane);
    return 4 * period[lane];
  endfunction

  function automatic void start_clock(int lane, real start_phase);
    phase[lane] = start_phase;
    running[lane] = 1'b1;
  endfunction

  // The clock stops low after the cycle in progress
  function automatic void stop_clock(int lane);
    running[lane] = 1'b0;
  endfunction

  function automatic void send_quiet(logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        content[lane] = QUIET;
        lead_in[lane] = -1;
      end
    end
  endfunction

  function automatic void send_training(logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        content[lane] = TRAINING;
        lead_in[lane] = -1;
      end
    end
  endfunction

  // From the next word boundary: training words, then the rounds from round 0
  function automatic void begin_frames(logic [3:0] lanes, int training_words);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) lead_in[lane] = training_words;
    end
  endfunction

  // Restart the nibble count at the next rising next_edge
  function automatic void restart_count(logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) resync[lane] = 1'b1;
    end
  endfunction

  // Start the lanes at the next frame of the reference, within a word of it
  task automatic join_frames(logic [3:0] lanes, int reference);
    int seen = frames_begun[reference];

    wait (frames_begun[reference] != seen);
    begin_frames(lanes, 0);
  endtask

  // The next frame start of a lane that sends frames, as a time
  function automatic realtime next_frame_time(int lane);
    realtime frame = round_count * word_period(lane);
    realtime start = frame_time[lane];

    while (start <= $realtime) start += frame;
    return start;
  endfunction

endmodule
