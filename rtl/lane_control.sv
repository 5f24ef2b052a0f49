// Lane reset and clock monitor, core side
//
// We watch each lane's word toggle and call the lane clock dead after 32 core
// cycles without a change. Each lane's reset request is a level that rises on
// core reset, CONTROL.lane_reset or a dead clock, and falls only when the cause
// has gone and the lane has acknowledged, so the handshake is four-phase. A lane
// counts as locked only while its lock is set and its reset is fully released.
module lane_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [3:0] word_toggle,
  input  logic [3:0] reset_ack,
  input  logic [3:0] locked,
  input  logic [3:0] lane_reset,
  output logic [3:0] reset_req,
  output logic [3:0] lane_alive,
  output logic [3:0] lane_in_reset,
  output logic [3:0] lane_locked,
  output logic [3:0] clock_dead_event
);

  localparam int DEAD_CYCLES = 32;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic       toggle_sync;
    logic       toggle_seen;
    logic       toggle_change;
    logic       ack_sync;
    logic       lock_sync;
    logic [4:0] quiet_count;

    // crossings
    // The toggle samplers run through core reset, so the first change seen
    // after reset is a real edge of the lane clock.
    sync_cell u_toggle_sync (
      .clk (clk),
      .rst (1'b0),
      .d   (word_toggle[lane]),
      .q   (toggle_sync)
    );

    sync_cell u_ack_sync (
      .clk (clk),
      .rst (rst),
      .d   (reset_ack[lane]),
      .q   (ack_sync)
    );

    sync_cell u_lock_sync (
      .clk (clk),
      .rst (rst),
      .d   (locked[lane]),
      .q   (lock_sync)
    );

    always_ff @(posedge clk) begin
      toggle_seen <= toggle_sync;
    end

    assign toggle_change = toggle_sync ^ toggle_seen;

    // clock monitor
    always_ff @(posedge clk) begin
      if (rst) begin
        quiet_count <= '0;
        lane_alive[lane] <= 1'b0;
        clock_dead_event[lane] <= 1'b0;
      end else begin
        clock_dead_event[lane] <= 1'b0;
        if (toggle_change) begin
          quiet_count <= '0;
          lane_alive[lane] <= 1'b1;
        end else if (quiet_count != 5'(DEAD_CYCLES - 1)) begin
          quiet_count <= quiet_count + 5'd1;
        end else begin
          lane_alive[lane] <= 1'b0;
          clock_dead_event[lane] <= lane_alive[lane];
        end
      end
    end

    // reset handshake
    always_ff @(posedge clk) begin
      if (rst) begin
        reset_req[lane] <= 1'b1;
      end else if (lane_reset[lane] || !lane_alive[lane]) begin
        reset_req[lane] <= 1'b1;
      end else if (ack_sync) begin
        reset_req[lane] <= 1'b0;
      end
    end

    assign lane_in_reset[lane] = reset_req[lane] || ack_sync;
    assign lane_locked[lane] = lock_sync && !lane_in_reset[lane];
  end

  // no clock gate here, so the scan enable has no use
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

endmodule
