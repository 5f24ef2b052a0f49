// Pilot tracker
//
// Derotated pilot samples are correlated per user and antenna over each
// window. At the end of a window the product with the previous window's
// correlation gives an angle, and the PI loop turns it into new I, f and r for
// the user. The stages after the last sample have fixed lengths and each is
// used for at most eight cycles per window, so a window can close in every
// instant and window_done follows the last pilot sample by a fixed delay.
module tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         slot_even,

  input  logic         in_valid,
  input  logic [1:0]   in_user,
  input  logic [1:0]   in_antenna,
  input  logic [15:0]  in_i,
  input  logic [15:0]  in_q,
  input  logic         in_frame,
  input  logic         in_loss,
  input  logic         in_saturation,
  input  logic         in_pilot,
  input  logic [8:0]   in_pilot_index,
  input  logic         in_pilot_last,
  input  logic         in_lock,
  input  logic         in_update,

  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [15:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ready,
  output logic [31:0]  bus_rdata,

  output logic [127:0] user_ratio,
  output logic [127:0] user_freq,
  output logic [3:0]   user_lock,
  output logic [3:0]   window_done,
  output logic [3:0]   window_updated,
  output logic [3:0]   loss_taken
);

  import ulfe_pkg::*;

  // clock gate
  logic gated_clk;
  logic gate_enable;
  logic pilot_busy;
  logic correlator_busy;
  logic cordic_busy;
  logic loop_busy;
  logic register_ready;
  logic slice_valid;

  assign gate_enable = rst | in_valid | bus_valid | slice_valid | pilot_busy | correlator_busy | cordic_busy
                     | loop_busy | register_ready | (|window_done);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Register bus slice. The bus comes across the strip from the csr, so it is
  // registered here, and an access is taken once until its request falls.
  logic        slice_done;
  logic        slice_write;
  logic [15:0] slice_addr;
  logic [31:0] slice_wdata;
  logic        request;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slice_valid <= 1'b0;
      slice_done <= 1'b0;
    end else begin
      slice_valid <= bus_valid;
      slice_done <= slice_valid & (slice_done | bus_ready);
    end
  end

  always_ff @(posedge gated_clk) begin
    slice_write <= bus_write;
    slice_addr <= bus_addr;
    slice_wdata <= bus_wdata;
  end

  assign request = slice_valid & !slice_done;

  // user registers
  logic [15:0]        kp [4];
  logic [15:0]        ki [4];
  logic [23:0]        scale [4];
  logic signed [31:0] integrator [4];
  logic signed [31:0] freq [4];
  logic [31:0]        ratio [4];
  logic signed [15:0] theta_seen [4];
  logic [15:0]        lock_limit [4];
  logic [3:0]         lock;
  logic [3:0]         loop_closed;

  // window state
  logic [3:0] hold;
  logic [3:0] previous_valid;
  logic [3:0] window_valid;
  logic       instant;

  assign instant = in_valid & (in_antenna == 2'd0);

  // pilot memories
  logic [31:0] pilot_first;
  logic        pilot_ready;
  logic [31:0] pilot_rdata;

  tracker_pilot u_pilot (
    .clk            (gated_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_user        (in_user),
    .in_antenna     (in_antenna),
    .in_frame       (in_frame),
    .in_pilot       (in_pilot),
    .in_pilot_index (in_pilot_index),
    .in_pilot_last  (in_pilot_last),
    .pilot_first    (pilot_first),
    .bus_valid      (request),
    .bus_write      (slice_write),
    .bus_addr       (slice_addr),
    .bus_wdata      (slice_wdata),
    .bus_ready      (pilot_ready),
    .bus_rdata      (pilot_rdata),
    .busy           (pilot_busy)
  );

  // correlation and differential product
  logic               d_valid;
  logic [1:0]         d_user;
  logic signed [54:0] d_re;
  logic signed [54:0] d_im;
  logic signed [54:0] negated_re;
  logic signed [54:0] negated_im;

  tracker_correlator u_correlator (
    .clk          (gated_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_user      (in_user),
    .in_antenna   (in_antenna),
    .in_i         (in_i),
    .in_q         (in_q),
    .in_pilot     (in_pilot),
    .in_first     (in_pilot_index == 9'd0),
    .in_last      (in_pilot_last),
    .pilot_first  (pilot_first),
    .store_enable (~hold & window_valid),
    .d_valid      (d_valid),
    .d_user       (d_user),
    .d_re         (d_re),
    .d_im         (d_im),
    .negated_re   (negated_re),
    .negated_im   (negated_im),
    .busy         (correlator_busy)
  );

  // The angle and the loop work only from the window's D to its result, about
  // twenty cycles a window, so they share a gate of their own.
  logic window_clk;

  clock_gate u_window_gate (
    .clk         (gated_clk),
    .enable      (rst | d_valid | cordic_busy | loop_busy),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // angle
  logic signed [16:0] angle_partial;
  logic               angle_partial_valid;
  logic signed [15:0] theta;
  logic signed [3:0]  delta;
  logic signed [1:0]  wrap;
  logic               theta_done;

  tracker_cordic u_cordic (
    .clk                 (window_clk),
    .rst                 (rst),
    .start               (d_valid),
    .d_re                (d_re),
    .d_im                (d_im),
    .negated_re          (negated_re),
    .negated_im          (negated_im),
    .angle_partial       (angle_partial),
    .angle_partial_valid (angle_partial_valid),
    .theta               (theta),
    .delta               (delta),
    .wrap                (wrap),
    .done                (theta_done),
    .busy                (cordic_busy)
  );

  // loop filter
  logic [95:0]        packed_scale;
  logic [127:0]       packed_integrator;
  logic [63:0]        packed_kp;
  logic [63:0]        packed_ki;
  logic               result;
  logic [1:0]         result_user;
  logic signed [31:0] integrator_new;
  logic signed [31:0] freq_new;
  logic [31:0]        ratio_new;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      packed_scale[24*u +: 24] = scale[u];
      packed_integrator[32*u +: 32] = integrator[u];
      packed_kp[16*u +: 16] = kp[u];
      packed_ki[16*u +: 16] = ki[u];
    end
  end

  tracker_loop u_loop (
    .clk                 (window_clk),
    .rst                 (rst),
    .start               (d_valid),
    .start_user          (d_user),
    .user_scale          (packed_scale),
    .user_integrator     (packed_integrator),
    .user_kp             (packed_kp),
    .user_ki             (packed_ki),
    .angle_partial       (angle_partial),
    .angle_partial_valid (angle_partial_valid),
    .theta               (theta),
    .theta_valid         (theta_done),
    .delta               (delta),
    .wrap                (wrap),
    .result              (result),
    .result_user         (result_user),
    .integrator_new      (integrator_new),
    .freq_new            (freq_new),
    .ratio_new           (ratio_new),
    .busy                (loop_busy)
  );

  // window outcome
  logic        ignored;
  logic        measured;
  logic        updated;
  logic [15:0] theta_magnitude;

  assign ignored = hold[result_user] | !window_valid[result_user];
  assign measured = result & !ignored & previous_valid[result_user];
  assign updated = measured & loop_closed[result_user];
  assign theta_magnitude = theta[15] ? 16'(-theta) : 16'(theta);

  // register bus
  logic       user_space;
  logic [1:0] bus_user;
  logic [5:0] bus_offset;
  logic       owned;
  logic       take;

  assign user_space = slice_addr[15:8] == ADDR_USER[15:8];
  assign bus_user = slice_addr[7:6];
  assign bus_offset = slice_addr[5:0];
  assign take = request & !register_ready;

  always_comb begin
    owned = 1'b0;
    if (user_space) begin
      unique case (bus_offset)
        USER_LOOP_KP, USER_LOOP_KI, USER_SCALE, USER_FREQ, USER_RATIO,
        USER_THETA, USER_LOCK_LIMIT, USER_INTEGRATOR: owned = 1'b1;
        default: owned = 1'b0;
      endcase
    end
  end

  logic        write_freq;
  logic        write_ratio;
  logic [31:0] register_rdata;

  assign write_freq = take & owned & slice_write & (bus_offset == USER_FREQ);
  assign write_ratio = take & owned & slice_write & (bus_offset == USER_RATIO);

  // The loop reads I a cycle before its update lands. A FREQ write in that
  // cycle keeps its I and f, as if it had come together with the update.
  logic [3:0] freq_written;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      freq_written <= '0;
    end else begin
      freq_written <= write_freq ? 4'(1 << bus_user) : 4'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      register_ready <= 1'b0;
      register_rdata <= '0;
    end else begin
      register_ready <= take & owned;
      register_rdata <= '0;
      if (take & owned & !slice_write) begin
        unique case (bus_offset)
          USER_LOOP_KP: register_rdata <= {16'd0, kp[bus_user]};
          USER_LOOP_KI: register_rdata <= {16'd0, ki[bus_user]};
          USER_SCALE: register_rdata <= {8'd0, scale[bus_user]};
          USER_FREQ: register_rdata <= freq[bus_user];
          USER_RATIO: register_rdata <= ratio[bus_user];
          USER_THETA: register_rdata <= {16'd0, theta_seen[bus_user]};
          USER_LOCK_LIMIT: register_rdata <= {16'd0, lock_limit[bus_user]};
          USER_INTEGRATOR: register_rdata <= integrator[bus_user];
          default: register_rdata <= '0;
        endcase
      end
    end
  end

  assign bus_ready = register_ready | pilot_ready;
  assign bus_rdata = register_rdata | pilot_rdata;

  // user registers; a write beats an update of the same word
  // They load only at a window's result or on a bus write, so they have a gate
  // of their own.
  logic register_clk;

  clock_gate u_register_gate (
    .clk         (gated_clk),
    .enable      (rst | result | (take & owned & slice_write)),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      for (int u = 0; u < 4; u++) begin
        kp[u] <= '0;
        ki[u] <= '0;
        scale[u] <= '0;
        integrator[u] <= '0;
        freq[u] <= '0;
        ratio[u] <= 32'h4000_0000;
        theta_seen[u] <= '0;
        lock_limit[u] <= '0;
      end
    end else begin
      if (measured) begin
        theta_seen[result_user] <= theta;
      end
      if (updated) begin
        if (!freq_written[result_user]) begin
          integrator[result_user] <= integrator_new;
          freq[result_user] <= freq_new;
        end
        ratio[result_user] <= ratio_new;
      end

      if (take & owned & slice_write) begin
        unique case (bus_offset)
          USER_LOOP_KP: kp[bus_user] <= slice_wdata[15:0];
          USER_LOOP_KI: ki[bus_user] <= slice_wdata[15:0];
          USER_SCALE: scale[bus_user] <= slice_wdata[23:0];
          USER_LOCK_LIMIT: lock_limit[bus_user] <= slice_wdata[15:0];
          default: ;
        endcase
      end
      if (write_freq) begin
        integrator[bus_user] <= slice_wdata;
        freq[bus_user] <= slice_wdata;
      end
      if (write_ratio) begin
        ratio[bus_user] <= slice_wdata;
      end
    end
  end

  // window state
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lock <= '0;
      loop_closed <= '0;
      hold <= '0;
      previous_valid <= '0;
      window_valid <= '0;
      window_done <= '0;
      window_updated <= '0;
    end else begin
      window_done <= '0;
      window_updated <= '0;

      // flags of an instant, loss before frame
      if (instant) begin
        if (in_loss) begin
          hold[in_user] <= 1'b1;
          previous_valid[in_user] <= 1'b0;
          lock[in_user] <= 1'b0;
        end
        if (in_frame) begin
          hold[in_user] <= 1'b0;
          previous_valid[in_user] <= 1'b0;
        end
        if (in_pilot & (in_pilot_index == 9'd0)) begin
          window_valid[in_user] <= 1'b1;
        end else if (!in_pilot) begin
          window_valid[in_user] <= 1'b0;
        end
      end

      // window end
      if (result) begin
        window_done[result_user] <= 1'b1;
        if (!ignored) begin
          previous_valid[result_user] <= 1'b1;
        end
        if (updated) begin
          window_updated[result_user] <= 1'b1;
          lock[result_user] <= theta_magnitude <= lock_limit[result_user];
        end
      end

      // the copy of PILOT_CONTROL follows the write while it is presented
      if (slice_valid & slice_write & user_space & (bus_offset == USER_PILOT_CONTROL)) begin
        loop_closed[bus_user] <= slice_wdata[1];
      end
    end
  end

  // outputs
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      user_ratio[32*u +: 32] = ratio[u];
      user_freq[32*u +: 32] = freq[u];
    end
  end

  assign user_lock = lock;

  // The instant whose loss clears a user's lock, in the cycle that clears it
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      loss_taken[u] = instant & in_loss & (in_user == 2'(u));
    end
  end

  // update latency: from the resampler's output of the last pilot sample to the words in use
  // window_done to the next start of that user in the resampler
  localparam int TRANSFER_LATENCY = 2;

  logic [3:0] latency_open;
  logic [5:0] latency [4];

  // The check starts only after a reset has been applied. A 16-bit key keeps
  // the random power-up state of simulation from arming it early.
  localparam logic [15:0] CHECK_KEY = 16'hA5C3;
  logic [15:0] check_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_key <= CHECK_KEY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_open <= '0;
    end else begin
      for (int u = 0; u < 4; u++) begin
        if (in_valid & in_pilot & in_pilot_last & (in_antenna == 2'd3) & (in_user == 2'(u))) begin
          latency_open[u] <= 1'b1;
          latency[u] <= 6'(NCO_LATENCY + 1);
        end else if (window_done[u]) begin
          latency_open[u] <= 1'b0;
        end else if (latency_open[u] & (latency[u] != '1)) begin
          latency[u] <= latency[u] + 6'd1;
        end
        if (window_done[u] & (check_key == CHECK_KEY)) begin
          assert (latency_open[u] & (latency[u] <= 6'(UPDATE_LATENCY_LIMIT - TRANSFER_LATENCY)))
            else $error("tracker: user %0d window update took %0d cycles", u, latency[u] + 6'(TRANSFER_LATENCY));
        end
      end
    end
  end

  // interface fields the tracker has no use for
  logic unused;
  assign unused = ^{slot_even, in_saturation, in_lock, in_update};

endmodule
