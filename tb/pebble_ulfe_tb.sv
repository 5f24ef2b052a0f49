// Pebble-ULFE top-level testbench
module pebble_ulfe_tb;

  // block registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_EVENTS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0014;
  localparam logic [15:0] REG_COEF = 16'h0100;
  localparam logic [15:0] REG_USER = 16'h0200;
  localparam logic [15:0] REG_SINE_ADDR = 16'h0400;
  localparam logic [15:0] REG_SINE_DATA = 16'h0404;
  localparam logic [15:0] REG_BRIDGE_STATUS = 16'hFF00;

  // user registers, as offsets
  localparam logic [15:0] PILOT_CONTROL = 16'h00;
  localparam logic [15:0] PILOT_OFFSET = 16'h04;
  localparam logic [15:0] PILOT_LENGTH = 16'h08;
  localparam logic [15:0] PILOT_PERIOD = 16'h0C;
  localparam logic [15:0] LOOP_KP = 16'h10;
  localparam logic [15:0] LOOP_KI = 16'h14;
  localparam logic [15:0] SCALE = 16'h18;
  localparam logic [15:0] FREQ = 16'h1C;
  localparam logic [15:0] RATIO = 16'h20;
  localparam logic [15:0] MU = 16'h24;
  localparam logic [15:0] THETA = 16'h28;
  localparam logic [15:0] LOCK_LIMIT = 16'h2C;
  localparam logic [15:0] INTEGRATOR = 16'h30;
  localparam logic [15:0] PHASE = 16'h34;

  // fields
  localparam logic [31:0] ID_VALUE = 32'h554C_4645;
  localparam logic [31:0] RUN = 32'h0000_0001;
  localparam logic [31:0] LOCKED = 32'h0000_000F;
  localparam logic [31:0] CLOCK_ALIVE = 32'h0000_00F0;
  localparam logic [31:0] LANE_IN_RESET = 32'h0000_0F00;
  localparam logic [31:0] RUNNING = 32'h0000_1000;
  localparam logic [31:0] LOCKSTEP = 32'h0000_0001;
  localparam logic [31:0] DROPS = 32'h0000_001E;

  // Reset value of COEF, the prototype lowpass of the specification at T = 6, as
  // model/coefficients.py --taps 6 prints it
  localparam int TAPS = 6;
  localparam logic signed [15:0] COEF_PROTOTYPE [4 * TAPS] = '{
    13, 79, 157, 114, -185, -686, -1023, -623,
    924, 3468, 6189, 7956, 7956, 6189, 3468, 924,
    -623, -1023, -686, -185, 114, 157, 79, 13
  };

  localparam real LANE_PERIOD = 2.034505;
  localparam real REG_PERIOD = 10.0;
  localparam int MOST_SETTINGS = 4096;

  // clocks and resets
  real core_period = 0.888889;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  realtime reg_rise = 0.0;

  localparam real CORE_FIRST_EDGE = 0.3;
  localparam real REG_FIRST_EDGE = 2.7;

  // core_clk stops low while core_held is set
  bit core_held = 1'b0;

  // Both clocks stop low while clocks_stopped is set, and start again with the phase they have at
  // time zero
  bit clocks_stopped = 1'b0;

  initial begin
    realtime next_edge = CORE_FIRST_EDGE;

    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(next_edge - $realtime) core_clk = ~core_clk;
      next_edge += core_period / 2;
      if (!core_clk && core_held) begin
        wait (!core_held);
        next_edge = $realtime + core_period / 2;
      end
      if (!core_clk && clocks_stopped) begin
        wait (!clocks_stopped);
        next_edge = $realtime + CORE_FIRST_EDGE;
      end
    end
  end

  initial begin
    realtime next_edge = REG_FIRST_EDGE;

    forever begin
      #(next_edge - $realtime) reg_clk = ~reg_clk;
      next_edge += REG_PERIOD / 2;
      if (!reg_clk && clocks_stopped) begin
        wait (!clocks_stopped);
        next_edge = $realtime + REG_FIRST_EDGE;
      end
    end
  end

  always @(posedge reg_clk) reg_rise = $realtime;

  // design and bench parts
  wire [3:0] rx_fclk;
  wire [3:0][3:0] rx_data;
  wire [3:0] rx_strobe;
  wire [127:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tready;
  wire reg_req;
  wire reg_we;
  wire [15:0] reg_addr;
  wire [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire [12:0] scan_out;

  pebble_ulfe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_fclk0      (rx_fclk[0]),
    .rx_data0      (rx_data[0]),
    .rx_strobe0    (rx_strobe[0]),
    .rx_fclk1      (rx_fclk[1]),
    .rx_data1      (rx_data[1]),
    .rx_strobe1    (rx_strobe[1]),
    .rx_fclk2      (rx_fclk[2]),
    .rx_data2      (rx_data[2]),
    .rx_strobe2    (rx_strobe[2]),
    .rx_fclk3      (rx_fclk[3]),
    .rx_data3      (rx_data[3]),
    .rx_strobe3    (rx_strobe[3]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .scan_en       (1'b0),
    .scan_in       (13'b0),
    .scan_out      (scan_out)
  );

  tb_lanes lanes (
    .clock  (rx_fclk),
    .data   (rx_data),
    .strobe (rx_strobe)
  );

  tb_register_host host (
    .clock       (reg_clk),
    .reset_n     (reg_rst_n),
    .request     (reg_req),
    .write       (reg_we),
    .address     (reg_addr),
    .write_data  (reg_wdata),
    .acknowledge (reg_ack),
    .read_data   (reg_rdata)
  );

  tb_stream_sink sink (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .tdata   (m_axis_tdata),
    .tuser   (m_axis_tuser),
    .tvalid  (m_axis_tvalid),
    .tready  (m_axis_tready)
  );

  // Start of the test in progress. A run can hold several tests in turn.
  realtime test_start = 0.0;

  // case data
  string cases = "tests/cases";
  logic [31:0] counts [0:5];
  logic [51:0] settings [0:MOST_SETTINGS-1];
  int setting_count = 0;
  logic [31:0] control = '0;

  task automatic load_case(string name, bit repeating);
    string folder = {cases, "/", name};

    for (int i = 0; i < 6; i++) counts[i] = '0;
    $readmemh({folder, "/counts.hex"}, counts);
    setting_count = int'(counts[1]);
    if (setting_count > MOST_SETTINGS) tb_report::fatal($sformatf("%s holds %0d register writes", folder, setting_count));
    $readmemh({folder, "/registers.hex"}, settings);

    // The case starts the block with its last CONTROL write
    for (int i = 0; i < setting_count; i++) begin
      if (settings[i][47:32] == REG_CONTROL) control = settings[i][31:0];
    end
    if (!control[0]) tb_report::fatal($sformatf("%s never sets CONTROL.run", folder));

    lanes.load(folder, int'(counts[0]), repeating);
    sink.load(folder, int'(counts[2]), int'(counts[3]), int'(counts[4]), int'(counts[5]));
    sink.surplus_allowed = !repeating;
  endtask

  task automatic configure();
    for (int i = 0; i < setting_count; i++) host.write_register(settings[i][47:32], settings[i][31:0]);
  endtask

  function automatic logic [15:0] user_register(int user, logic [15:0] offset);
    return REG_USER + 16'(user * 'h40) + offset;
  endfunction

  // The setting of a user register in the case, or the fallback
  function automatic logic [31:0] case_setting(int user, logic [15:0] offset, logic [31:0] fallback);
    logic [31:0] value = fallback;

    for (int i = 0; i < setting_count; i++) begin
      if (settings[i][47:32] == user_register(user, offset)) value = settings[i][31:0];
    end
    return value;
  endfunction

  // resets
  // minimum reset length of the specification's Reset lengths
  localparam real RESET_MIN_NS = 21.0;

  task automatic pulse_resets(bit core, bit register, real length_ns);
    if (core) core_rst_n = 1'b0;
    if (register) reg_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // lanes
  localparam real LANE_PHASE [4] = '{0.11, 0.62, 1.19, 1.73};
  localparam int LANE_OFFSET [4] = '{0, 3, 5, 6};

  real lane_phase [4] = LANE_PHASE;
  int lane_offset [4] = LANE_OFFSET;

  function automatic void start_lanes(logic [3:0] which);
    for (int lane = 0; lane < 4; lane++) begin
      if (which[lane]) begin
        lanes.offset[lane] = lane_offset[lane];
        lanes.start_clock(lane, lane_phase[lane]);
      end
    end
  endfunction

  // Small frequency offsets, within tens of ppm
  function automatic void offset_lane_clocks(int ppm0, int ppm1, int ppm2, int ppm3);
    int ppm [4] = '{ppm0, ppm1, ppm2, ppm3};

    for (int lane = 0; lane < 4; lane++) lanes.period[lane] = LANE_PERIOD * (1.0 + ppm[lane] * 1.0e-6);
  endfunction

  // common steps
  task automatic wait_locked(real limit_ns = 20000.0);
    logic [31:0] status;

    host.poll_register(REG_STATUS, LOCKED, LOCKED, limit_ns, status);
  endtask

  // Reset, configure and lock with the lanes sending training words
  task automatic prepare(string name, bit repeating);
    load_case(name, repeating);
    lanes.send_training(4'hF);
    start_lanes(4'hF);
    pulse_resets(1'b1, 1'b1, 100.0);
    configure();
    wait_locked();
  endtask

  task automatic bring_up(string name, bit repeating);
    prepare(name, repeating);
    lanes.begin_frames(4'hF, 0);
  endtask

  function automatic string progress();
    string text = "";

    for (int user = 0; user < 4; user++) begin
      text = {text, $sformatf(" user %0d at beat %0d (restarts %0d, gaps %0d", user, sink.next[user],
                              sink.restarts[user], sink.gaps[user])};
      if (sink.restart_due[user]) text = {text, ", restart due"};
      if (sink.restart_allowed[user]) text = {text, ", restart awaited"};
      text = {text, ")"};
    end
    return text;
  endfunction

  // Every user restarted and delivered this many beats since
  task automatic wait_restarted(int beats, real limit_us);
    realtime deadline = $realtime + limit_us * 1000.0;

    while (!sink.restarted(beats)) begin
      #(100.0);
      if ($realtime > deadline) begin
        tb_report::fatal($sformatf("no restart with %0d beats of every user within %.1f us:%s", beats, limit_us, progress()));
      end
    end
  endtask

  task automatic wait_beats(int beats, real limit_us);
    realtime deadline = $realtime + limit_us * 1000.0;
    int target [4];
    bit waiting = 1'b1;

    for (int user = 0; user < 4; user++) target[user] = sink.taken[user] + beats;
    while (waiting) begin
      waiting = 1'b0;
      for (int user = 0; user < 4; user++) begin
        if (sink.taken[user] < target[user]) waiting = 1'b1;
      end
      if (waiting) #(100.0);
      if ($realtime > deadline) begin
        tb_report::fatal($sformatf("fewer than %0d more beats of every user within %.1f us:%s", beats, limit_us, progress()));
      end
    end
  endtask

  task automatic wait_complete(real limit_us);
    realtime deadline = $realtime + limit_us * 1000.0;

    while (!sink.complete) begin
      #(200.0);
      if ($realtime > deadline) begin
        tb_report::fatal($sformatf("the expected streams were not complete within %.1f us:%s", limit_us, progress()));
      end
    end
  endtask

  // No lockstep loss or drop since the case started
  task automatic check_no_loss(output bit lost);
    logic [31:0] value;

    lost = 1'b0;
    host.read_register(REG_EVENTS, value);
    if (value & (LOCKSTEP | DROPS)) begin
      tb_report::error($sformatf("EVENTS reads 0x%08h: lockstep lost or instants dropped", value));
      lost = 1'b1;
    end
    for (int user = 0; user < 4; user++) begin
      host.read_register(REG_DROP_COUNT + 16'(4 * user), value);
      if (value != 0) begin
        tb_report::error($sformatf("DROP_COUNT%0d reads %0d", user, value));
        lost = 1'b1;
      end
      if (sink.restarts[user] != 1 || sink.gaps[user] != 0) lost = 1'b1;
    end
  endtask

  function automatic realtime next_reg_rise(real after_ns);
    realtime rise = reg_rise;

    while (rise < $realtime + after_ns) rise += REG_PERIOD;
    return rise;
  endfunction

  // Workload: every beat, and the sustained input rate over a window of whole lane words
  task automatic test_workload();
    int first;
    int last;
    realtime span;
    bit lost;
    real msps;

    sink.ready_always();
    prepare("workload", 1'b0);
    first = (int'(counts[0]) / 4) & ~3;
    last = (int'(counts[0]) - int'(counts[0]) / 8) & ~3;
    lanes.window_first = first;
    lanes.window_last = last;
    lanes.begin_frames(4'hF, 0);

    wait_complete(200.0);
    check_no_loss(lost);

    for (int lane = 0; lane < 4; lane++) begin
      if (lanes.window_end[lane] <= lanes.window_start[lane]) tb_report::error($sformatf("lane %0d never passed the window", lane));
    end
    span = lanes.window_end[0] - lanes.window_start[0];
    msps = lost ? 0.0 : 4.0 * (last - first) * 1000.0 / span;
    tb_report::note($sformatf("window of %0d words a lane over %.3f ns; surplus beats %0d %0d %0d %0d", last - first, span,
                              sink.surplus[0], sink.surplus[1], sink.surplus[2], sink.surplus[3]));
    $display("FIGURE sustained_msps %.3f", msps);
  endtask

  // Tracked users end near the true compression, within a share of it
  task automatic check_tracking(real beta, real tolerance);
    localparam real ONE = 1073741824.0;
    logic [31:0] ratio;
    logic [31:0] frequency;
    real compression;
    real frequency_wanted;
    int tracked = 0;

    for (int user = 0; user < 4; user++) begin
      if (case_setting(user, PILOT_CONTROL, 0) & 32'h2) begin
        tracked++;
        host.read_register(user_register(user, RATIO), ratio);
        host.read_register(user_register(user, FREQ), frequency);

        // RATIO is 1 - beta in Q2.30, and FREQ is beta over SCALE in units of 2^-54
        compression = (ONE - real'(ratio)) / ONE;
        frequency_wanted = beta * 18014398509481984.0 / real'(case_setting(user, SCALE, 1));
        tb_report::note($sformatf("user %0d: RATIO 0x%08h gives %.4g, FREQ %0d against %.0f", user, ratio, compression,
                                  $signed(frequency), frequency_wanted));
        if (compression - beta > tolerance * beta || beta - compression > tolerance * beta) begin
          tb_report::error($sformatf("user %0d: RATIO 0x%08h gives %.4g, not within %.0f%% of %g", user, ratio,
                                     compression, 100 * tolerance, beta));
        end
        if (real'($signed(frequency)) - frequency_wanted > tolerance * frequency_wanted ||
            frequency_wanted - real'($signed(frequency)) > tolerance * frequency_wanted) begin
          tb_report::error($sformatf("user %0d: FREQ %0d is not within %.0f%% of %.0f", user, $signed(frequency),
                                     100 * tolerance, frequency_wanted));
        end
      end
    end
    if (tracked == 0) tb_report::error("the case closes the loop of no user");
  endtask

  // A case sent once, every beat checked, with short backpressure
  task automatic test_case(string name);
    bit lost;
    real beta = 1.0e-5;
    real tolerance = 0.05;

    sink.ready_random(20);
    bring_up(name, 1'b0);
    wait_complete(200.0);
    check_no_loss(lost);
    if (name == "doppler") begin
      void'($value$plusargs("beta=%f", beta));
      void'($value$plusargs("tolerance=%f", tolerance));
      check_tracking(beta, tolerance);
    end
  endtask

  // Nine training words and then frames. The first beat must follow the first frame strobe,
  // which shows that every lane locked within the nine words.
  task automatic start_after_training(string what);
    int begun [4];
    realtime strobe = 0.0;

    for (int lane = 0; lane < 4; lane++) begun[lane] = lanes.frames_begun[lane];
    lanes.begin_frames(4'hF, 9);
    for (int lane = 0; lane < 4; lane++) begin
      wait (lanes.frames_begun[lane] != begun[lane]);
      if (lanes.frame_time[lane] > strobe) strobe = lanes.frame_time[lane];
    end
    wait_restarted(64, 30.0);
    for (int user = 0; user < 4; user++) begin
      if (sink.restart_time[user] - strobe > 2000.0) begin
        tb_report::error($sformatf("%s: user %0d started %.0f ns after the first frame strobe, so that strobe was missed",
                                   what, user, sink.restart_time[user] - strobe));
      end
    end
  endtask

  // Frames with one lane two to three words ahead of the others
  task automatic lead_frames(int leader, realtime when);
    int begun = lanes.frames_begun[leader];

    #(when - $realtime);
    lanes.begin_frames(4'b1 << leader, 0);
    wait (lanes.frames_begun[leader] != begun);
    #(2.0 * lanes.word_period(leader));
    lanes.begin_frames(4'hF & ~(4'b1 << leader), 0);
  endtask

  // Word alignment at all eight nibble offsets, and a start between strobes with one lane leading
  task automatic test_align();
    logic [31:0] status;
    realtime start;
    int missed = 0;

    sink.ready_random(20);
    load_case("plain", 1'b1);

    // offsets 0 to 3 after a core reset
    lane_offset = '{0, 1, 2, 3};
    lanes.send_quiet(4'hF);
    start_lanes(4'hF);
    pulse_resets(1'b1, 1'b1, 100.0);
    lanes.restart_count(4'hF);
    configure();
    host.poll_register(REG_STATUS, LANE_IN_RESET | CLOCK_ALIVE, CLOCK_ALIVE, 5000.0, status);
    if (status & LOCKED) tb_report::error($sformatf("STATUS 0x%08h: a lane locked on zero words", status));
    start_after_training("offsets 0 to 3");

    // offsets 4 to 7 after a lane reset. The lanes go quiet only once the reset holds, so no
    // zero word enters the stream.
    host.write_register(REG_CONTROL, control | LANE_IN_RESET);
    lanes.send_quiet(4'hF);
    for (int lane = 0; lane < 4; lane++) lanes.offset[lane] = lane + 4;
    sink.allow_restart(4'hF);
    #(100.0);
    host.write_register(REG_CONTROL, control);
    host.poll_register(REG_STATUS, LANE_IN_RESET, 0, 5000.0, status);
    if (status & LOCKED) tb_report::error($sformatf("STATUS 0x%08h: a lane locked on zero words", status));
    start_after_training("offsets 4 to 7");

    // Lane 2 leads. CONTROL.run is set at moments around its strobe, which places some starts
    // between its strobe and those of the others.
    for (int attempt = 0; attempt < 8; attempt++) begin
      host.write_register(REG_CONTROL, control & ~RUN);
      sink.allow_restart(4'hF);
      start = next_reg_rise(60.0);
      fork
        begin
          #(start - 1.0 - $realtime);
          host.write_register(REG_CONTROL, control);
        end
        lead_frames(2, start - 40.0 + 10.0 * attempt);
      join

      // A start that missed the strobe waits for the next frame, which the converter sends at once
      #(2000.0);
      if (!sink.restarted(1)) begin
        missed++;
        lead_frames(2, $realtime);
      end
      wait_restarted(64, 30.0);
    end
    tb_report::note($sformatf("%0d of 8 starts with a leading lane waited for the next frame", missed));
  endtask

  // Lane clocks that start late, stop in traffic, and a long lane reset
  task automatic test_lane_clock();
    realtime released;

    sink.ready_random(20);
    load_case("plain", 1'b1);
    lanes.send_training(4'hF);
    start_lanes(4'b1011);
    pulse_resets(1'b1, 1'b1, 100.0);
    released = $realtime;
    configure();

    // rx_fclk2 starts 50 us after reset
    #(released + 50000.0 - $realtime);
    host.check_register(REG_STATUS, 32'h0000_00B0, CLOCK_ALIVE);
    lanes.start_clock(2, 0.37);
    wait_locked();
    lanes.begin_frames(4'hF, 0);
    wait_restarted(64, 30.0);

    // rx_fclk2 stops for 1 us and comes back at another phase and nibble offset
    #(1000.0 + $urandom_range(3000));
    sink.allow_restart(4'hF);
    lanes.stop_clock(2);
    #(1000.0);
    host.check_register(REG_STATUS, 32'h0000_00B0, CLOCK_ALIVE);
    lanes.send_training(4'b0100);
    lanes.offset[2] = (lanes.offset[2] + 3) % 8;
    lanes.start_clock(2, 1.41);
    host.check_register(REG_EVENTS, 32'h0000_0100, 32'h0000_0100);
    wait_locked();
    lanes.join_frames(4'b0100, 0);
    wait_restarted(64, 30.0);

    // A lane reset held well past 32 core cycles must not look like a dead clock
    host.write_register(REG_EVENTS, '1);
    sink.allow_restart(4'hF);
    host.write_register(REG_CONTROL, control | 32'h0000_0200);
    lanes.send_training(4'b0010);
    #(200.0);
    host.write_register(REG_CONTROL, control);
    host.check_register(REG_EVENTS, 0, 32'h0000_03C0);
    wait_locked();
    lanes.begin_frames(4'hF, 0);
    wait_restarted(64, 30.0);

    // rx_fclk3 stops in traffic, stays stopped through a core reset and starts 1 us after it
    lanes.stop_clock(3);
    #(500.0);
    host.check_register(REG_STATUS, 32'h0000_0070, CLOCK_ALIVE);
    host.check_register(REG_EVENTS, 32'h0000_0200, 32'h0000_0200);
    pulse_resets(1'b1, 1'b0, 100.0);
    lanes.send_training(4'hF);
    configure();
    #(1000.0);
    host.check_register(REG_STATUS, 32'h0000_0070, CLOCK_ALIVE);
    lanes.start_clock(3, 0.83);
    wait_locked();
    lanes.begin_frames(4'hF, 0);
    wait_restarted(64, 30.0);

    // core_clk and rx_fclk1 to 3 stop for 17.5 words of lane 0, which overruns its FIFO.
    // The FIFO keeps its eight words and drops the rest, so the core finds it overfull when
    // its clock returns. Words written past full would wrap the pointers to a small fill.
    host.write_register(REG_EVENTS, '1);
    sink.allow_restart(4'hF);
    for (int lane = 1; lane < 4; lane++) lanes.stop_clock(lane);
    core_held = 1'b1;
    #(17.5 * lanes.word_period(0));
    for (int lane = 1; lane < 4; lane++) lanes.start_clock(lane, lane_phase[lane]);
    core_held = 1'b0;
    host.check_register(REG_EVENTS, LOCKSTEP, LOCKSTEP);
    lanes.begin_frames(4'hF, 0);
    wait_restarted(64, 30.0);
  endtask

  // register values after a core reset
  task automatic check_reset_values();
    host.check_register(REG_ID, ID_VALUE);
    host.check_register(REG_CONTROL, 0);
    host.check_register(REG_EVENTS, 0);
    host.check_register(REG_IRQ_ENABLE, 0);

    // No transfer is left aborted at any call, so the register port status reads zero even
    // after a core reset alone, which does not reset it.
    host.check_register(REG_BRIDGE_STATUS, 0);

    // unused bits read as zero, so negative taps are not sign-extended
    for (int n = 0; n < 4 * TAPS; n++) host.check_register(REG_COEF + 16'(4 * n), 32'(COEF_PROTOTYPE[n]) & 32'hFFFF);

    for (int user = 0; user < 4; user++) begin
      host.check_register(REG_DROP_COUNT + 16'(4 * user), 0);
      host.check_register(user_register(user, PILOT_CONTROL), 0);
      host.check_register(user_register(user, PILOT_OFFSET), 0);
      host.check_register(user_register(user, PILOT_LENGTH), 1);
      host.check_register(user_register(user, PILOT_PERIOD), 2048);
      host.check_register(user_register(user, LOOP_KP), 0);
      host.check_register(user_register(user, LOOP_KI), 0);
      host.check_register(user_register(user, SCALE), 0);
      host.check_register(user_register(user, FREQ), 0);
      host.check_register(user_register(user, RATIO), 32'h4000_0000);
      host.check_register(user_register(user, MU), 0);
      host.check_register(user_register(user, THETA), 0);
      host.check_register(user_register(user, LOCK_LIMIT), 0);
      host.check_register(user_register(user, INTEGRATOR), 0);
      host.check_register(user_register(user, PHASE), 0);
    end
  endtask

  // write and read back, with unused bits reading zero
  task automatic check_read_back();
    logic [31:0] pattern [3] = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'h0000_0000};

    for (int i = 0; i < 3; i++) begin
      host.write_register(REG_IRQ_ENABLE, pattern[i]);
      host.check_register(REG_IRQ_ENABLE, pattern[i] & 32'h3FF);
      host.write_register(REG_COEF + 16'h1C, pattern[i]);
      host.check_register(REG_COEF + 16'h1C, pattern[i] & 32'hFFFF);
      host.write_register(user_register(i + 1, PILOT_CONTROL), pattern[i]);
      host.check_register(user_register(i + 1, PILOT_CONTROL), pattern[i] & 32'h3);
      host.write_register(user_register(i, PILOT_OFFSET), pattern[i]);
      host.check_register(user_register(i, PILOT_OFFSET), pattern[i] & 32'hFFFF);
      host.write_register(user_register(i + 1, SCALE), pattern[i]);
      host.check_register(user_register(i + 1, SCALE), pattern[i] & 32'hFF_FFFF);
      host.write_register(user_register(i, MU), pattern[i]);
      host.check_register(user_register(i, MU), pattern[i] & 32'h3FFF_FFFF);
      host.write_register(user_register(i + 1, LOOP_KP), pattern[i]);
      host.check_register(user_register(i + 1, LOOP_KP), pattern[i] & 32'hFFFF);
      host.write_register(user_register(i, LOCK_LIMIT), pattern[i]);
      host.check_register(user_register(i, LOCK_LIMIT), pattern[i] & 32'hFFFF);
      host.write_register(user_register(i + 1, RATIO), pattern[i]);
      host.check_register(user_register(i + 1, RATIO), pattern[i]);
    end

    // unmapped
    host.check_register(16'h0080, 0);
  endtask

  // A core reset of minimum length at every core cycle of a register read and of a register write
  task automatic test_reg_reset();
    localparam int WORDS = 16;
    logic [31:0] sine [WORDS + 1];
    logic [31:0] value;
    logic [31:0] word;
    logic [31:0] status;
    int span;
    int aborted [2] = '{0, 0};
    bit done;

    // The lanes stay stopped: the register port alone is under test
    pulse_resets(1'b1, 1'b1, 100.0);
    check_reset_values();
    check_read_back();
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    check_reset_values();

    // known sine words
    host.write_register(REG_SINE_ADDR, 0);
    for (int k = 0; k <= WORDS; k++) begin
      sine[k] = k == 0 ? 32'h0000_7FFF : $urandom;
      host.write_register(REG_SINE_DATA, sine[k]);
    end

    // transfer length, in core cycles, with a margin past the fall of reg_ack
    host.write_register(REG_SINE_ADDR, 1);
    host.write_register(REG_SINE_DATA, sine[1]);
    span = int'((host.last_cycles + 4) * REG_PERIOD / core_period);
    tb_report::note($sformatf("a transfer takes %0d register cycles; reset swept over %0d core cycles", host.last_cycles, span));

    for (int write = 1; write >= 0; write--) begin
      for (int delay = 0; delay < span; delay++) begin
        int address = 1 + delay % (WORDS - 1);

        value = $urandom;
        host.write_register(REG_SINE_ADDR, 16'(address));
        fork
          host.transfer(write[0], REG_SINE_DATA, value, word, done);
          begin
            wait (reg_req);
            repeat (delay) @(negedge core_clk);
            pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
          end
        join

        // the next access in the first cycle allowed
        host.read_register(REG_BRIDGE_STATUS, status);
        if (status[0]) begin
          aborted[write]++;
          host.write_register(REG_BRIDGE_STATUS, 1);
        end

        if (!write && !status[0] && word !== sine[address]) begin
          tb_report::error($sformatf("read of sine word %0d with a core reset %0d cycles in: 0x%08h, expected 0x%08h",
                                     address, delay, word, sine[address]));
        end
        if (!write && status[0] && word !== 0) begin
          tb_report::error($sformatf("aborted read of sine word %0d returned 0x%08h, not zero", address, word));
        end

        // where the write landed
        host.write_register(REG_SINE_ADDR, 16'(address));
        host.read_register(REG_SINE_DATA, word);
        if (word !== sine[address] && !(write && word === value)) begin
          tb_report::error($sformatf("sine word %0d reads 0x%08h after a %s with a core reset %0d cycles in", address, word,
                                     host.kind(write[0]), delay));
        end
        if (write && !status[0] && word !== value) begin
          tb_report::error($sformatf("write of sine word %0d completed without abort but did not land (delay %0d)",
                                     address, delay));
        end
        sine[address] = word;
        host.read_register(REG_SINE_DATA, word);
        if (word !== sine[address + 1]) begin
          tb_report::error($sformatf("sine word %0d changed to 0x%08h after a %s of word %0d (delay %0d)", address + 1,
                                     word, host.kind(write[0]), address, delay));
        end
        if (write) begin
          host.write_register(REG_SINE_ADDR, 0);
          host.read_register(REG_SINE_DATA, word);
          if (word !== sine[0]) begin
            tb_report::error($sformatf("sine word 0 changed to 0x%08h after a write of word %0d (delay %0d)", word,
                                       address, delay));
          end
        end
      end
    end

    tb_report::note($sformatf("aborted: %0d of %0d writes, %0d of %0d reads", aborted[1], span, aborted[0], span));
    if (aborted[1] == 0 || aborted[0] == 0) tb_report::error("no transfer was reported aborted over the sweep");
    check_reset_values();
  endtask

  // m_axis_tready held low in traffic, first with the input stopped and then long enough for drops
  task automatic test_backpressure();
    logic [31:0] value;
    int dropped [4];
    int taken [4];

    sink.ready_always();
    for (int user = 0; user < 4; user++) sink.gap_allowed[user] = 1'b1;
    bring_up("plain", 1'b1);
    host.write_register(REG_IRQ_ENABLE, DROPS);
    wait_restarted(96, 30.0);
    if (reg_irq) tb_report::error("reg_irq high before any drop");

    // Input stops with every user buffer past half full, about 180 instants. Each buffer
    // drains to its last instant, so the first beat after the next start is the restart.
    sink.hold_ready_low();
    #(6000.0);
    host.write_register(REG_CONTROL, control & ~RUN);
    #(1000.0);
    sink.ready_always();
    do begin
      taken = sink.taken;
      #(1000.0);
    end while (sink.taken != taken);
    host.check_register(REG_EVENTS, 0, DROPS | LOCKSTEP);
    for (int user = 0; user < 4; user++) sink.restart_due[user] = 1'b1;
    host.write_register(REG_CONTROL, control);
    lanes.begin_frames(4'hF, 0);
    wait_restarted(96, 30.0);

    // ten microseconds of drops
    sink.hold_ready_low();
    #(10000.0);
    sink.ready_always();

    // Drops end within a few instants once beats leave again. The count is cleared by a write.
    #(500.0);
    for (int user = 0; user < 4; user++) begin
      host.read_register(REG_DROP_COUNT + 16'(4 * user), value);
      host.write_register(REG_DROP_COUNT + 16'(4 * user), 0);
      dropped[user] = int'(value[15:0]);
      sink.gap_skip[user] = dropped[user];
      if (dropped[user] == 0) tb_report::error($sformatf("user %0d dropped nothing in 10 us of backpressure", user));
    end
    tb_report::note($sformatf("dropped instants: %0d %0d %0d %0d", dropped[0], dropped[1], dropped[2], dropped[3]));

    host.check_register(REG_EVENTS, DROPS, DROPS | LOCKSTEP);
    repeat (4) @(posedge reg_clk);
    if (!reg_irq) tb_report::error("reg_irq low with the drop events set and enabled");
    host.write_register(REG_EVENTS, DROPS);
    repeat (6) @(posedge reg_clk);
    if (reg_irq) tb_report::error("reg_irq still high after the drop events were cleared");

    // every user comes through its gap and runs on
    while (!(sink.gaps[0] && sink.gaps[1] && sink.gaps[2] && sink.gaps[3])) begin
      #(200.0);
      if ($realtime - test_start > 100000.0) tb_report::fatal($sformatf("no loss beat after the drops:%s", progress()));
    end
    wait_beats(64, 20.0);
    for (int user = 0; user < 4; user++) begin
      if (sink.gaps[user] != 1) tb_report::error($sformatf("user %0d: %0d gaps", user, sink.gaps[user]));
      host.check_register(REG_DROP_COUNT + 16'(4 * user), 0);
    end
    host.check_register(REG_EVENTS, 0, DROPS | LOCKSTEP);
  endtask

  // Each reset alone and together in traffic, from a random state and at random moments
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] word;
    logic [31:0] status;
    logic [31:0] sine [3];
    int lane;
    bit done;

    sink.ready_random(20);
    offset_lane_clocks(25, -15, 40, -35);
    for (int index = 0; index < 4; index++) lane_phase[index] = $urandom_range(2000) / 1000.0;
    #($urandom_range(500) * 1.0);
    bring_up("plain", 1'b1);
    wait_restarted(64 + $urandom_range(200), 30.0);

    // core reset alone, configuration in the first cycle after it
    @(negedge core_clk);
    #($urandom_range(800) / 1000.0);
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    lanes.send_training(4'hF);
    configure();
    wait_locked();
    lanes.begin_frames(4'hF, 0);
    wait_restarted(64 + $urandom_range(200), 30.0);

    // register port reset alone: the stream runs on unbroken
    #($urandom_range(3000) * 1.0);
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    host.check_register(REG_ID, ID_VALUE);
    wait_beats(64, 10.0);

    // lane reset through CONTROL
    lane = $urandom_range(3);
    sink.allow_restart(4'hF);
    host.write_register(REG_CONTROL, control | (32'h100 << lane));
    lanes.send_training(4'b1 << lane);
    host.write_register(REG_CONTROL, control);
    host.read_register(REG_STATUS, status);
    wait_locked();
    lanes.begin_frames(4'hF, 0);
    wait_restarted(64, 30.0);

    // both resets together at their minimum length
    #($urandom_range(3000) * 1.0);
    pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
    lanes.send_training(4'hF);
    configure();
    wait_locked();
    lanes.begin_frames(4'hF, 0);
    wait_restarted(64, 30.0);

    // register port reset at each cycle of a write to the sine table, with traffic running
    host.write_register(REG_SINE_ADDR, 8);
    for (int k = 0; k < 3; k++) begin
      sine[k] = $urandom;
      host.write_register(REG_SINE_DATA, sine[k]);
    end
    for (int delay = 0; delay < 10; delay++) begin
      value = $urandom;
      host.write_register(REG_SINE_ADDR, 9);
      fork
        host.transfer(1'b1, REG_SINE_DATA, value, word, done);
        begin
          wait (reg_req);
          repeat (delay) @(posedge reg_clk);
          #(REG_PERIOD / 2);
          pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
        end
      join
      host.check_register(REG_ID, ID_VALUE);
      host.write_register(REG_SINE_ADDR, 8);
      for (int k = 0; k < 3; k++) begin
        host.read_register(REG_SINE_DATA, word);
        if (k == 1 ? word !== sine[k] && !(word === value) : word !== sine[k]) begin
          tb_report::error($sformatf("sine word %0d reads 0x%08h after a register port reset %0d cycles into a write of word 9",
                                     8 + k, word, delay));
        end
        if (k == 1 && done && word !== value) tb_report::error("a completed write of sine word 9 did not land");
        sine[k] = word;
      end
    end
    wait_beats(64, 10.0);
    host.write_register(REG_SINE_ADDR, 0);
    host.check_register(REG_SINE_DATA, 32'h0000_7FFF);
  endtask

  // A lane reset in traffic stops all four lanes until a later frame strobe
  task automatic test_realign();
    logic [31:0] status;
    int lane;
    realtime joined;

    sink.ready_random(20);
    offset_lane_clocks(-20, 30, 10, -40);
    bring_up("plain", 1'b1);
    wait_restarted(64, 30.0);
    for (int round = 0; round < 2; round++) begin
      #($urandom_range(6000) * 1.0 + $urandom_range(1000) / 1000.0);
      lane = $urandom_range(3);
      sink.allow_restart(4'hF);
      host.write_register(REG_CONTROL, control | (32'h100 << lane));
      lanes.send_training(4'b1 << lane);
      host.read_register(REG_STATUS, status);
      if (status & RUNNING) tb_report::error($sformatf("STATUS 0x%08h: still running with lane %0d in reset", status, lane));
      host.write_register(REG_CONTROL, control);
      wait_locked();

      // The lane joins the frames of the others, or the converter starts a frame on all four
      if (round == 0) lanes.join_frames(4'b1 << lane, (lane + 2) % 4);
      else lanes.begin_frames(4'hF, 0);
      joined = $realtime;
      wait_restarted(64, 30.0);
      for (int user = 0; user < 4; user++) begin
        if (sink.restart_time[user] < joined) begin
          tb_report::error($sformatf("user %0d restarted before the lanes had a common frame strobe", user));
        end
      end
    end
  endtask

  // beats of user 0 as taken, with their core cycle
  localparam logic [7:0] TUSER_FRAME = 8'h04;
  localparam logic [7:0] TUSER_PILOT = 8'h08;
  localparam logic [7:0] TUSER_LOCK = 8'h10;
  localparam logic [7:0] TUSER_LOSS = 8'h40;
  localparam logic [7:0] TUSER_UPDATE = 8'h80;

  int core_cycle = 0;
  int user0_cycle [$];
  logic [7:0] user0_flags [$];

  // beats of each user with the pilot and the update flag
  int pilot_beats [4] = '{default: 0};
  int update_beats [4] = '{default: 0};

  // each user's beats, the time of its latest beat, and the number of its latest pilot beat
  int beat_count [4] = '{default: 0};
  realtime beat_time [4] = '{default: 0.0};
  int pilot_number [4] = '{default: 0};

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n && m_axis_tvalid && m_axis_tready && m_axis_tuser[1:0] == 2'd0) begin
      user0_cycle.push_back(core_cycle);
      user0_flags.push_back(m_axis_tuser);
    end
    if (core_rst_n && m_axis_tvalid && m_axis_tready) begin
      beat_count[m_axis_tuser[1:0]]++;
      beat_time[m_axis_tuser[1:0]] = $realtime;
      if (m_axis_tuser & TUSER_PILOT) begin
        pilot_beats[m_axis_tuser[1:0]]++;
        pilot_number[m_axis_tuser[1:0]] = beat_count[m_axis_tuser[1:0]];
      end
      if (m_axis_tuser & TUSER_UPDATE) update_beats[m_axis_tuser[1:0]]++;
    end
  end

  // Frames on all four lanes, with one lane about a word behind or ahead of the others
  task automatic stagger_frames(int lane, bit ahead);
    logic [3:0] single = 4'b1 << lane;
    logic [3:0] first = ahead ? single : 4'hF & ~single;
    int reference = ahead ? lane : (lane + 1) % 4;
    int begun = lanes.frames_begun[reference];

    lanes.begin_frames(first, 0);
    wait (lanes.frames_begun[reference] != begun);
    #(0.5 * lanes.word_period(lane));
    lanes.begin_frames(4'hF & ~first, 0);
  endtask

  // The first register clock edge at least margin_ns ahead that falls at the given time into a
  // four-word block of the lane, within the tolerance
  function automatic realtime edge_in_block(int lane, real place_ns, real tolerance_ns, real margin_ns);
    real block = 4.0 * lanes.word_period(lane);
    realtime rise = next_reg_rise(margin_ns);
    real since;
    real distance;

    for (int n = 0; n < 1000; n++) begin
      since = rise - lanes.frame_time[lane];
      distance = since - block * $floor(since / block) - place_ns;
      distance -= block * $floor(distance / block + 0.5);
      if (distance <= tolerance_ns && distance >= -tolerance_ns) return rise;
      rise += REG_PERIOD;
    end
    tb_report::fatal($sformatf("no register clock edge within %.3f ns of %.3f ns into a block of lane %0d", tolerance_ns,
                               place_ns, lane));
    return rise;
  endfunction

  function automatic string side_name(bit ahead);
    if (ahead) return "ahead";
    return "behind";
  endfunction

  // The beat of user 0 with loss that follows the given one
  function automatic int next_loss_beat(int after);
    for (int beat = after + 1; beat < user0_flags.size(); beat++) begin
      if (user0_flags[beat] & TUSER_LOSS) return beat;
    end
    return -1;
  endfunction

  // A lane reset in run from the register clock edge at the given place in a four-word block of the
  // lane, and the restart after it. Blocks returns the beats of user 0 before the restart, one per
  // block, less the blocks that the lane had begun at that edge. It steps up by one where the reset
  // lands just after the round that completes a block has started.
  task automatic reset_in_run(int lane, bit ahead, real place, real tolerance, inout int last_loss,
                              output int blocks);
    real block = 4.0 * lanes.word_period(lane);
    realtime rise = edge_in_block(lane, place, tolerance, 20.0);
    int begun = int'($floor((rise - lanes.frame_time[lane]) / block));
    int errors_before = tb_report::errors;
    int loss;

    #(rise - 1.0 - $realtime);
    sink.allow_restart(4'hF);
    host.write_register(REG_CONTROL, control | (32'h100 << lane));
    lanes.send_training(4'b1 << lane);
    host.write_register(REG_CONTROL, control);
    wait_locked();
    stagger_frames(lane, ahead);
    wait_restarted(2, 30.0);

    loss = next_loss_beat(last_loss);
    if (loss < 0) tb_report::fatal($sformatf("lane %0d: no beat of user 0 with loss after the reset", lane));
    blocks = loss - last_loss - begun;
    last_loss = loss;
    if (tb_report::errors != errors_before) begin
      tb_report::note($sformatf("lane %0d %s: a reset %.2f ns into a block broke the stream", lane, side_name(ahead),
                                place));
    end
  endtask

  // Lane resets in run, with the reset lane a word behind the others and then a word ahead. The
  // round in progress must complete with the words that were sent, and the case makes the newest
  // sample of the last block weigh in the beats before the restart. Lane 3 is read last in a round,
  // when its reset has had the longest to act, so its sweep closes in on the step of blocks and
  // crosses it in fine steps. These reach further past the step, because the core cycle in which a
  // register write lands varies by one or two for the same register clock edge.
  task automatic test_lane_reset_run();
    int coarse = 12;
    int side = 4;
    int fine = 32;
    real early = 1.5;
    real late = 5.0;
    real block;
    real step_ns;
    real low;
    real width;
    int blocks [];
    int last_loss;
    int step_at;
    int count = 0;

    void'($value$plusargs("coarse=%d", coarse));
    void'($value$plusargs("side=%d", side));
    void'($value$plusargs("fine=%d", fine));
    sink.ready_always();
    prepare("midpoint", 1'b1);
    stagger_frames(3, 1'b0);
    wait_restarted(16, 30.0);
    last_loss = next_loss_beat(-1);

    for (int ahead = 0; ahead < 2; ahead++) begin
      for (int lane = 0; lane < 4; lane++) begin
        block = 4.0 * lanes.word_period(lane);
        blocks = new[lane == 3 ? coarse : side];
        step_ns = block / blocks.size();

        // coarse sweep
        for (int step = 0; step < blocks.size(); step++) begin
          reset_in_run(lane, ahead[0], (step + 0.5) * step_ns, 0.5 * step_ns, last_loss, blocks[step]);
          count++;
        end
        if (lane == 3) begin
          step_at = 0;
          for (int step = 1; step < blocks.size(); step++) begin
            if (blocks[step] != blocks[step - 1]) step_at = step;
          end
          tb_report::note($sformatf("lane 3 %s: blocks before the restart step up %.2f ns into a block (%p)",
                                    side_name(ahead[0]), step_at * step_ns, blocks));

          // fine sweep across the step
          low = (step_at - 0.5) * step_ns - early;
          width = step_ns + early + late;
          for (int step = 0; step < fine; step++) begin
            int unused;

            reset_in_run(lane, ahead[0], low + (step + 0.5) * width / fine, 0.5 * width / fine, last_loss, unused);
            count++;
          end
        end
      end
    end
    tb_report::note($sformatf("%0d lane resets in run", count));
  endtask

  // A beat of user 0 with lock, from the given beat on
  task automatic wait_user0_lock(int from, real limit_us);
    realtime deadline = $realtime + limit_us * 1000.0;
    bit locked = 1'b0;

    while (!locked) begin
      for (int beat = from; beat < user0_flags.size(); beat++) begin
        if (user0_flags[beat] & TUSER_LOCK) locked = 1'b1;
      end
      if (!locked) #(100.0);
      if ($realtime > deadline) tb_report::fatal($sformatf("user 0 not locked within %.1f us", limit_us));
    end
  endtask

  // User 0 is locked, with windows of one instant every 33 and a ratio of 1.5, so its carry
  // alternates between 1 and 2. CONTROL.run is cleared and set while the stream stalls, and cleared
  // again a few instants after the restart. Users 1 to 3 step by two samples and run dry first, so
  // the next instant of user 0 starts 8 or 16 cycles after its instant with loss. The beat with loss
  // shows the lock its instant started with, and later beats must show lock clear until an update.
  task automatic test_loss_lock();
    int followed [3] = '{0, 0, 0};
    int mark;
    int loss_beat;
    int spacing;
    int carry;
    int size;
    int restart_mark = 0;

    sink.ready_always();
    bring_up("loss_lock", 1'b1);
    for (int attempt = 0; attempt < 6 && !(followed[1] && followed[2]); attempt++) begin
      wait_user0_lock(restart_mark, 20.0);
      wait_beats(8, 5.0);
      for (int user = 0; user < 4; user++) sink.end_at_loss[user] = 1'b1;

      // Backlog, restart and a few instants after it. Each attempt stalls one input instant longer,
      // which moves the carry of the instant with loss.
      mark = user0_flags.size();
      sink.hold_ready_low();
      #(2000.0 + attempt * 4.0 * lanes.word_period(0));
      host.write_register(REG_CONTROL, control & ~RUN);
      #(200.0);
      host.write_register(REG_CONTROL, control);
      lanes.begin_frames(4'hF, 0);
      #(300.0);
      host.write_register(REG_CONTROL, control & ~RUN);
      sink.ready_always();
      do begin
        size = user0_flags.size();
        #(500.0);
      end while (user0_flags.size() != size);

      // lock of the beats from the one with loss
      loss_beat = -1;
      for (int beat = mark; beat < user0_flags.size() && loss_beat < 0; beat++) begin
        if (user0_flags[beat] & TUSER_LOSS) loss_beat = beat;
      end
      if (loss_beat < 0 || loss_beat + 1 >= user0_flags.size()) begin
        tb_report::fatal($sformatf("attempt %0d: no beat of user 0 with loss and one after it", attempt));
      end
      if ((user0_flags[loss_beat] & (TUSER_FRAME | TUSER_LOCK)) != (TUSER_FRAME | TUSER_LOCK)) begin
        tb_report::error($sformatf("attempt %0d: the beat of user 0 with loss has tuser %02h, without frame or lock",
                                   attempt, user0_flags[loss_beat]));
      end
      for (int beat = loss_beat + 1; beat < user0_flags.size(); beat++) begin
        if (user0_flags[beat] & TUSER_UPDATE) break;
        if (user0_flags[beat] & TUSER_LOCK) begin
          tb_report::error($sformatf("attempt %0d: beat %0d of user 0 after the one with loss has tuser %02h, with lock",
                                     attempt, beat - loss_beat, user0_flags[beat]));
        end
      end


      // instants back to back
      spacing = user0_cycle[loss_beat + 1] - user0_cycle[loss_beat];
      carry = spacing <= 8 ? 1 : spacing <= 16 ? 2 : 0;
      followed[carry]++;
      tb_report::note($sformatf("attempt %0d: the next beat of user 0 follows the one with loss by %0d cycles, %0d beats in all",
                                attempt, spacing, user0_flags.size() - loss_beat));

      restart_mark = user0_flags.size();
      host.write_register(REG_CONTROL, control);
      lanes.begin_frames(4'hF, 0);
    end
    for (int carry_value = 1; carry_value <= 2; carry_value++) begin
      if (!followed[carry_value]) begin
        tb_report::error($sformatf("no instant of user 0 with loss had its next instant %0d cycles later", 8 * carry_value));
      end
    end
  endtask

  // PILOT_CONTROL's two fields and the clamp of the loop's ratio, after the specification's
  // sections User registers and Loop filter and ratio. Every user gets the windows of user 0 of
  // the loss_lock case (one instant every 33) and Kp = Ki = 0, so a window's update leaves I and
  // f at I, and sets r to clamp(2^30 - ((S * I) >>> 24), 2^29, 3 * 2^29) whatever its angle. A
  // FREQ write sets I. The beats are not compared, since the ratios differ from the case's.
  //
  // With the loop open (enable alone), each user must see beats in its windows and no update.
  // Then, with the loop closed, RATIO must take exactly the value that the clamp gives: in the
  // first round one step outside and one step inside each bound, in the second far outside
  // both bounds and inside them with the rounding of S * I down.
  localparam int CLAMP_ROUNDS = 2;
  localparam logic [31:0] CLAMP_START = 32'h4000_0000;
  localparam logic [31:0] CLAMP_SCALE [CLAMP_ROUNDS] = '{32'h0080_0000, 32'h00FF_FFFF};
  localparam logic [31:0] CLAMP_I [CLAMP_ROUNDS][4] = '{
    '{32'h4000_0002, 32'h3FFF_FFFE, 32'hBFFF_FFFE, 32'hC000_0002},
    '{32'h7FFF_FFFF, 32'h0010_0000, 32'h8000_0000, 32'hFFF0_0000}
  };
  localparam logic [31:0] CLAMP_R [CLAMP_ROUNDS][4] = '{
    '{32'h2000_0000, 32'h2000_0001, 32'h6000_0000, 32'h5FFF_FFFF},
    '{32'h2000_0000, 32'h3FF0_0001, 32'h6000_0000, 32'h4010_0000}
  };

  task automatic set_pilot_control(logic [31:0] value);
    for (int user = 0; user < 4; user++) host.write_register(user_register(user, PILOT_CONTROL), value);
  endtask

  task automatic test_ratio_clamp();
    logic [31:0] ratio;
    int pilots [4];
    int updates [4];

    sink.ready_always();
    prepare("loss_lock", 1'b1);
    for (int user = 0; user < 4; user++) begin
      sink.ended[user] = 1'b1;
      host.write_register(user_register(user, PILOT_OFFSET), 32'h14);
      host.write_register(user_register(user, PILOT_LENGTH), 32'h1);
      host.write_register(user_register(user, PILOT_PERIOD), 32'h21);
      host.write_register(user_register(user, LOOP_KP), 0);
      host.write_register(user_register(user, LOOP_KI), 0);
    end

    for (int round = 0; round < CLAMP_ROUNDS; round++) begin
      // loop open while the settings change
      set_pilot_control(32'h1);
      for (int user = 0; user < 4; user++) begin
        host.write_register(user_register(user, SCALE), CLAMP_SCALE[round]);
        host.write_register(user_register(user, FREQ), CLAMP_I[round][user]);
        host.write_register(user_register(user, RATIO), CLAMP_START);
      end
      if (round == 0) lanes.begin_frames(4'hF, 0);
      pilots = pilot_beats;
      updates = update_beats;
      #(4000.0);
      for (int user = 0; user < 4; user++) begin
        if (pilot_beats[user] - pilots[user] < 2) begin
          tb_report::error($sformatf("round %0d: user %0d has %0d beats in pilot windows in 4 us with PILOT_CONTROL 1",
                                     round, user, pilot_beats[user] - pilots[user]));
        end
        if (update_beats[user] != updates[user]) begin
          tb_report::error($sformatf("round %0d: user %0d has %0d beats with update while its loop is open", round,
                                     user, update_beats[user] - updates[user]));
        end
        host.check_register(user_register(user, RATIO), CLAMP_START);
      end

      // loop closed: the first update sets the ratio, and later ones repeat it
      set_pilot_control(32'h3);
      for (int user = 0; user < 4; user++) begin
        host.poll_register(user_register(user, RATIO), '1, CLAMP_R[round][user], 10000.0, ratio);
        host.check_register(user_register(user, FREQ), CLAMP_I[round][user]);
        host.check_register(user_register(user, INTEGRATOR), CLAMP_I[round][user]);
      end
      #(2000.0);
      for (int user = 0; user < 4; user++) begin
        host.read_register(user_register(user, RATIO), ratio);
        if (ratio !== CLAMP_R[round][user]) begin
          tb_report::error($sformatf("round %0d: user %0d with S 0x%06h and I 0x%08h has RATIO 0x%08h, expected 0x%08h",
                                     round, user, CLAMP_SCALE[round], CLAMP_I[round][user], ratio,
                                     CLAMP_R[round][user]));
        end
        tb_report::note($sformatf("round %0d: user %0d with S 0x%06h and I 0x%08h reads RATIO 0x%08h after %0d beats with update",
                                  round, user, CLAMP_SCALE[round], CLAMP_I[round][user], ratio,
                                  update_beats[user] - updates[user]));
      end
    end
  endtask

  // FREQ writes that meet window updates, after the specification's section Register writes and
  // updates. Users 0 and 2 have windows of one instant every 33, half a period apart, and Kp = Ki =
  // 0, so an update leaves I at I and sets r from I alone. Each user's FREQ takes two values in
  // turn, which differ in both halves, so an r formed from the halves of both matches neither.
  // After the update RATIO must hold the r of the I before the write or of the written I, and
  // FREQ and INTEGRATOR must read the written value.
  //
  // Each write is aimed from the user's beat three instants before the window. Every user steps
  // by the same ratio, so the instants keep their places in the input blocks and the window
  // mostly follows that beat by a fixed time. The first writes search for the landing time at
  // which RATIO turns from the written I to the earlier one, where the loop reads I, and every
  // later outcome refines it. A window then takes the register clock edge that lands in the least
  // used core cycle of the span around that time. The quotas favour the read of I, because a
  // given cycle is in reach in only about one window in eleven.
  localparam int MEET_USERS [2] = '{0, 2};
  localparam logic [31:0] MEET_OFFSETS [2] = '{32'h14, 32'h24};
  localparam int MEET_PERIOD = 33;
  localparam int MEET_LEAD = 3;
  localparam logic [23:0] MEET_SCALE = 24'hFF_FFFF;
  localparam logic [31:0] MEET_FREQ [2] = '{32'hFE92_DCCB, 32'hFE91_23D4};
  localparam int MEET_SEARCHES = 8;
  localparam int MEET_WINDOWS = 160;
  localparam int MEET_SPAN = 64;

  // r that an update with Kp = Ki = 0 sets
  function automatic logic [31:0] update_ratio(logic [23:0] scale, logic [31:0] integrator);
    longint base = 64'sd1073741824 - ((longint'(scale) * longint'($signed(integrator))) >>> 24);

    if (base < 64'sd536870912) return 32'h2000_0000;
    if (base > 64'sd1610612736) return 32'h6000_0000;
    return 32'(base);
  endfunction

  task automatic wait_pilot_beat(int user, int seen, real limit_ns);
    realtime deadline = $realtime + limit_ns;

    while (pilot_beats[user] == seen) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        tb_report::fatal($sformatf("no beat of user %0d in a pilot window within %.0f ns", user, limit_ns));
      end
    end
  endtask

  task automatic wait_beat_count(int user, int count, real limit_ns);
    realtime deadline = $realtime + limit_ns;

    while (beat_count[user] < count) begin
      @(posedge core_clk);
      if ($realtime > deadline) tb_report::fatal($sformatf("user %0d short of %0d beats within %.0f ns", user, count, limit_ns));
    end
  endtask

  // The aim that best splits the writes whose update took the written I from the others
  function automatic real split_aims(real aims [$], bit taken [$]);
    real split = aims[0];
    real below = -1.0e9;
    int fewest = aims.size() + 1;
    int wrong;

    foreach (aims[i]) begin
      wrong = 0;
      foreach (aims[j]) begin
        if ((aims[j] < aims[i]) != taken[j]) wrong++;
      end
      if (wrong < fewest) begin
        fewest = wrong;
        split = aims[i];
      end
    end
    foreach (aims[j]) begin
      if (aims[j] < split && aims[j] > below) below = aims[j];
    end
    return below > -1.0e9 ? (below + split) / 2 : split;
  endfunction

  task automatic test_freq_write_update();
    logic [31:0] ratio_of [2];
    logic [31:0] ratio;
    int current [2] = '{0, 0};
    int quota [MEET_SPAN];
    int landed [MEET_SPAN] = '{default: 0};
    realtime aims [$];
    bit taken [$];
    realtime first;
    realtime split;
    realtime step;
    realtime reference;
    realtime launch;
    int start_delay;
    int window;
    int writes = 0;
    int uncovered = MEET_SPAN;
    int user;
    int seen;
    int updates;
    int target;
    int chosen;
    int written_taken = 0;
    int earlier_kept = 0;

    foreach (quota[k]) quota[k] = k == MEET_SPAN / 2 ? 10 : k == MEET_SPAN / 2 - 1 || k == MEET_SPAN / 2 + 1 ? 4 : 1;
    for (int k = 0; k < 2; k++) ratio_of[k] = update_ratio(MEET_SCALE, MEET_FREQ[k]);

    sink.ready_always();
    prepare("loss_lock", 1'b1);
    for (int other = 0; other < 4; other++) sink.ended[other] = 1'b1;
    set_pilot_control(32'h0);
    for (int other = 0; other < 4; other++) begin
      host.write_register(user_register(other, RATIO), ratio_of[0]);
      host.write_register(user_register(other, MU), 0);
    end
    for (int slot = 0; slot < 2; slot++) begin
      user = MEET_USERS[slot];
      host.write_register(user_register(user, PILOT_OFFSET), MEET_OFFSETS[slot]);
      host.write_register(user_register(user, PILOT_LENGTH), 32'h1);
      host.write_register(user_register(user, PILOT_PERIOD), 32'(MEET_PERIOD));
      host.write_register(user_register(user, LOOP_KP), 0);
      host.write_register(user_register(user, LOOP_KI), 0);
      host.write_register(user_register(user, SCALE), 32'(MEET_SCALE));
      host.write_register(user_register(user, FREQ), MEET_FREQ[0]);
      host.write_register(user_register(user, PILOT_CONTROL), 32'h3);
    end
    start_delay = $urandom_range(999);
    #(start_delay * 1.0);
    lanes.begin_frames(4'hF, 0);

    // first guess of the aim from the instant spacing
    wait_beat_count(MEET_USERS[0], 1, 5000.0);
    first = beat_time[MEET_USERS[0]];
    wait_beat_count(MEET_USERS[0], 17, 5000.0);
    split = MEET_LEAD * (beat_time[MEET_USERS[0]] - first) / 16;
    step = split / 2;

    for (window = 0; window < 2 * MEET_WINDOWS && (window < MEET_WINDOWS || uncovered > 0); window++) begin
      int slot = window % 2;
      logic [31:0] earlier = MEET_FREQ[current[slot]];
      logic [31:0] written = MEET_FREQ[1 - current[slot]];

      // the beat MEET_LEAD instants ahead of the next window, unless a frame start moves the window
      user = MEET_USERS[slot];
      seen = pilot_beats[user];
      target = pilot_number[user] + MEET_PERIOD - MEET_LEAD;
      if (seen == 0 || beat_count[user] >= target) begin
        wait_pilot_beat(user, seen, 5000.0);
        continue;
      end
      while (beat_count[user] < target && pilot_beats[user] == seen) @(posedge core_clk);
      if (pilot_beats[user] != seen) continue;
      reference = beat_time[user];

      // register clock edge
      launch = next_reg_rise(1.5);
      chosen = -1;
      if (writes < MEET_SEARCHES) begin
        while (launch + REG_PERIOD / 2 < reference + split) launch += REG_PERIOD;
      end else begin
        realtime candidate = launch;
        real least = 1.0e9;

        for (int j = 0; j < 16; j++) begin
          int bin = int'($floor((candidate - reference - split) / core_period)) + MEET_SPAN / 2;

          if (bin >= 0 && bin < MEET_SPAN && real'(landed[bin]) / quota[bin] < least) begin
            least = real'(landed[bin]) / quota[bin];
            chosen = bin;
            launch = candidate;
          end
          candidate += REG_PERIOD;
        end
        if (chosen < 0) continue;
      end
      #(launch - 1.0 - $realtime);
      updates = update_beats[user];
      host.write_register(user_register(user, FREQ), written);
      current[slot] = 1 - current[slot];
      writes++;

      // RATIO after the beat that follows the window's, which shows whether the window updated
      wait_pilot_beat(user, seen, 5000.0);
      wait_beat_count(user, pilot_number[user] + 1, 5000.0);
      host.read_register(user_register(user, RATIO), ratio);
      host.check_register(user_register(user, FREQ), written);
      host.check_register(user_register(user, INTEGRATOR), written);
      if (ratio !== ratio_of[0] && ratio !== ratio_of[1]) begin
        tb_report::error($sformatf("user %0d: FREQ 0x%08h written over 0x%08h near an update leaves RATIO 0x%08h, expected 0x%08h or 0x%08h",
                                   user, written, earlier, ratio, ratio_of[1 - current[slot]], ratio_of[current[slot]]));
      end

      // where the loop reads I
      if (update_beats[user] == updates) continue;
      aims.push_back(launch - reference);
      taken.push_back(ratio === ratio_of[current[slot]]);
      if (ratio === ratio_of[current[slot]]) written_taken++;
      if (ratio === ratio_of[1 - current[slot]]) earlier_kept++;
      if (writes <= MEET_SEARCHES) begin
        split += ratio === ratio_of[current[slot]] ? step : -step;
        step = step > 2.0 * core_period ? step / 2 : core_period;
      end else begin
        landed[chosen]++;
        if (landed[chosen] == 1) uncovered--;
        split = split_aims(aims, taken);
      end
    end

    tb_report::note($sformatf("%0d FREQ writes in %0d windows after a start delay of %0d ns, the loop reading I %.2f ns after the reference beat",
                              writes, window, start_delay, split));
    tb_report::note($sformatf("updates took the written I after %0d writes and kept the earlier one after %0d; %0d writes aimed at the read of I",
                              written_taken, earlier_kept, landed[MEET_SPAN / 2]));
    if (uncovered > 0) tb_report::error($sformatf("%0d of the %0d core cycles around the read of I had no write", uncovered, MEET_SPAN));
    if (written_taken == 0 || earlier_kept == 0) tb_report::error("the FREQ writes never straddled the loop's read of I");
  endtask

  // Between the tests of a run, both resets are asserted and every clock stops, and every bench
  // part returns to its state at time zero. The clocks then start as they do at time zero, so the
  // next test sees the same clock phases as in a run of its own. The core and register clocks run
  // on in reset for 100 ns first, to let the design settle into reset.
  task automatic reset_bench();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_held = 1'b0;
    for (int lane = 0; lane < 4; lane++) lanes.stop_clock(lane);
    #(100.0);
    clocks_stopped = 1'b1;
    #(2.0 * REG_PERIOD);

    lanes.clear();
    host.clear();
    sink.clear();
    for (int i = 0; i < 6; i++) counts[i] = '0;
    for (int i = 0; i < MOST_SETTINGS; i++) settings[i] = '0;
    setting_count = 0;
    control = '0;
    lane_phase = LANE_PHASE;
    lane_offset = LANE_OFFSET;
    core_cycle = 0;
    user0_cycle.delete();
    user0_flags.delete();
    pilot_beats = '{default: 0};
    update_beats = '{default: 0};
    beat_count = '{default: 0};
    beat_time = '{default: 0.0};
    pilot_number = '{default: 0};
    reg_rise = $realtime;
    clocks_stopped = 1'b0;
  endtask

  task automatic run_test(string test);
    case (test)
      "workload": test_workload();
      "doppler", "pilot_step", "carry2", "wide_angle": test_case(test);
      "align": test_align();
      "lane_clock": test_lane_clock();
      "reg_reset": test_reg_reset();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "realign": test_realign();
      "lane_reset_run": test_lane_reset_run();
      "loss_lock": test_loss_lock();
      "ratio_clamp": test_ratio_clamp();
      "freq_write_update": test_freq_write_update();
      default: tb_report::fatal({"unknown test ", test});
    endcase
  endtask

  // Each test has the whole watchdog time. A watchdog left from an earlier test does nothing.
  int test_number = 0;

  task automatic start_watchdog(string test, real limit_us);
    int number;

    test_number++;
    number = test_number;
    fork
      begin
        #(limit_us * 1000.0);
        if (test_number == number) begin
          tb_report::fatal($sformatf("watchdog: run %s still going after %.0f us", test, limit_us));
        end
      end
    join_none
  endtask

  // run selection, one test or several separated by commas
  initial begin
    string list = "workload";
    string tests [$];
    int first = 0;
    int errors_before;
    real watchdog_us = 400.0;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end

    foreach (tests[index]) begin
      if (index > 0) reset_bench();
      if (tests.size() > 1) begin
        tb_report::test_name = tests[index];
        tb_report::note($sformatf("test %s starts", tests[index]));
      end
      test_start = $realtime;
      errors_before = tb_report::errors;
      start_watchdog(tests[index], watchdog_us);

      run_test(tests[index]);
      tb_report::note($sformatf("beats checked per user: %0d %0d %0d %0d, restarts %0d %0d %0d %0d", sink.taken[0],
                                sink.taken[1], sink.taken[2], sink.taken[3], sink.restarts[0], sink.restarts[1],
                                sink.restarts[2], sink.restarts[3]));
      if (tests.size() > 1) begin
        tb_report::note($sformatf("test %s ends with %0d errors", tests[index], tb_report::errors - errors_before));
      end
    end
    tb_report::finish();
  end

endmodule
