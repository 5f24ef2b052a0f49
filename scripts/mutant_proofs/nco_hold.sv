// NCO output bundle: out of reset, the user changes only with a sample
module nco_hold (
  input  logic        clk,
  input  logic        rst,
  input  logic        slot_even,
  input  logic        next_valid,
  input  logic [1:0]  next_user,
  input  logic [31:0] next_freq,
  input  logic        in_valid,
  input  logic [1:0]  in_user,
  input  logic [1:0]  in_antenna,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_frame,
  input  logic        in_loss,
  input  logic        in_saturation,
  input  logic        in_pilot,
  input  logic [8:0]  in_pilot_index,
  input  logic        in_pilot_last,
  input  logic        in_lock,
  input  logic        in_update,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        proof_bad
);

  logic        bus_ready;
  logic [31:0] bus_rdata;
  logic        out_valid;
  logic [1:0]  out_user;
  logic [1:0]  out_antenna;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_frame;
  logic        out_loss;
  logic        out_saturation;
  logic        out_pilot;
  logic [8:0]  out_pilot_index;
  logic        out_pilot_last;
  logic        out_lock;
  logic        out_update;

  nco u_nco (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .slot_even       (slot_even),
    .next_valid      (next_valid),
    .next_user       (next_user),
    .next_freq       (next_freq),
    .in_valid        (in_valid),
    .in_user         (in_user),
    .in_antenna      (in_antenna),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_frame        (in_frame),
    .in_loss         (in_loss),
    .in_saturation   (in_saturation),
    .in_pilot        (in_pilot),
    .in_pilot_index  (in_pilot_index),
    .in_pilot_last   (in_pilot_last),
    .in_lock         (in_lock),
    .in_update       (in_update),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ready       (bus_ready),
    .bus_rdata       (bus_rdata),
    .out_valid       (out_valid),
    .out_user        (out_user),
    .out_antenna     (out_antenna),
    .out_i           (out_i),
    .out_q           (out_q),
    .out_frame       (out_frame),
    .out_loss        (out_loss),
    .out_saturation  (out_saturation),
    .out_pilot       (out_pilot),
    .out_pilot_index (out_pilot_index),
    .out_pilot_last  (out_pilot_last),
    .out_lock        (out_lock),
    .out_update      (out_update)
  );

  // after a cycle out of reset, out_user keeps its value unless out_valid is set
  logic       last_rst = 1'b1;
  logic [1:0] last_user;

  always_ff @(posedge clk) begin
    last_rst <= rst;
    last_user <= out_user;
  end

  assign proof_bad = !last_rst && !out_valid && out_user != last_user;

endmodule
