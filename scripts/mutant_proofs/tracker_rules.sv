  // Rules of the tracker's inputs, as the NCO drives them. They are the
  // correlator's rules with in_first and in_last taken from the pilot index
  // and the last flag. After the last pilot sample of a window, the
  // resampler starts no instant of that user until the tracker reports the
  // window done, so no sample of the user arrives here before window_done.
  logic [1:0]      next_antenna;
  logic [1:0]      instant_user;
  logic [2:0]      instant_flags;
  logic            busy_cycle;
  logic [3:0]      window_valid;
  logic [3:0][2:0] closing;
  logic [3:0]      waiting;
  logic            in_first;
  logic            window_last;
  logic            in_order;
  logic            too_early;
  logic [1:0]      last_user;
  logic            last_rst;

  assign in_first = in_pilot_index == 9'd0;
  assign window_last = in_valid && in_antenna == 2'd3 && in_pilot && in_pilot_last;

  always_ff @(posedge clk) begin
    last_user <= in_user;
    last_rst <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_antenna <= '0;
      busy_cycle <= 1'b0;
      window_valid <= '0;
      closing <= '0;
      waiting <= '0;
    end else begin
      busy_cycle <= in_valid && in_pilot;
      for (int u = 0; u < 4; u++) begin
        if (closing[u] != '0) closing[u] <= closing[u] - 3'd1;
        if (orig_window_done[u]) waiting[u] <= 1'b0;
      end
      if (in_valid) begin
        next_antenna <= in_antenna + 2'd1;
        if (in_antenna == 2'd0) begin
          instant_user <= in_user;
          instant_flags <= {in_pilot, in_first, in_pilot_last};
          if (in_pilot && in_first) begin
            window_valid[in_user] <= 1'b1;
          end else if (!in_pilot) begin
            window_valid[in_user] <= 1'b0;
          end
        end
      end
      if (window_last) begin
        closing[in_user] <= 3'd6;
        waiting[in_user] <= 1'b1;
      end
    end
  end

  assign in_order = in_antenna == next_antenna
                    && (in_antenna == 2'd0
                        || (in_user == instant_user && {in_pilot, in_first, in_pilot_last} == instant_flags));
  assign too_early = busy_cycle || closing[in_user] != '0 || waiting[in_user];

  always_comb begin
    environment_ok = 1'b1;
    if (rst && held != '0 && in_valid) environment_ok = 1'b0;
    if (!rst && in_valid && (!in_order || too_early)) environment_ok = 1'b0;
    if (!rst && !last_rst && !in_valid && in_user != last_user) environment_ok = 1'b0;
  end
