  // Rules of the correlator's inputs, as the NCO and the tracker drive them.
  // The NCO's output valid is reset, so no sample arrives after the first
  // cycle of reset. An instant is four samples, antennas 0 to 3 in turn and
  // at least two cycles apart, that share the user and the pilot flags.
  // After a window's last sample the resampler starts nothing more of that
  // user until the tracker is done, and the tracker stores a window's C only
  // while that window counts as valid, which it tracks as below. Out of
  // reset the NCO's output bundle loads only with a sample (nco_hold), so
  // in_user holds between samples.
  //
  // The tracker's clock gate may skip the idle cycles after a sample that is
  // not a pilot, so the two-cycle spacing is only required after a pilot
  // sample, whose stages keep the gate open.
  logic [1:0]      next_antenna;
  logic [1:0]      instant_user;
  logic [2:0]      instant_flags;
  logic            busy_cycle;
  logic [3:0]      window_valid;
  logic [3:0][2:0] closing;
  logic            in_order;
  logic            too_early;
  logic [1:0]      last_user;
  logic            last_rst;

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
    end else begin
      busy_cycle <= in_valid && in_pilot;
      for (int u = 0; u < 4; u++) begin
        if (closing[u] != '0) closing[u] <= closing[u] - 3'd1;
      end
      if (in_valid) begin
        next_antenna <= in_antenna + 2'd1;
        if (in_antenna == 2'd0) begin
          instant_user <= in_user;
          instant_flags <= {in_pilot, in_first, in_last};
          if (in_pilot && in_first) begin
            window_valid[in_user] <= 1'b1;
          end else if (!in_pilot) begin
            window_valid[in_user] <= 1'b0;
          end
        end
        if (in_antenna == 2'd3 && in_pilot && in_last) closing[in_user] <= 3'd6;
      end
    end
  end

  assign in_order = in_antenna == next_antenna
                    && (in_antenna == 2'd0 || (in_user == instant_user && {in_pilot, in_first, in_last} == instant_flags));
  assign too_early = busy_cycle || closing[in_user] != '0;

  always_comb begin
    environment_ok = 1'b1;
    if (rst && held != '0 && in_valid) environment_ok = 1'b0;
    if (!rst && in_valid && (!in_order || too_early)) environment_ok = 1'b0;
    if (!rst && !last_rst && !in_valid && in_user != last_user) environment_ok = 1'b0;
    for (int u = 0; u < 4; u++) begin
      if ((!rst || held != '0) && store_enable[u] && !window_valid[u]) environment_ok = 1'b0;
    end
  end
