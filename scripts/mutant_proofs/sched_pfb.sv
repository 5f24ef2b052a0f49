// Input scheduler and filterbank, wired as in the top level
module sched_pfb (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [4*8*33-1:0] fifo_data,
  input  logic [15:0]       fifo_wptr_gray,
  output logic [15:0]       fifo_rptr_gray,
  input  logic              run,
  input  logic [3:0]        lane_enable,
  input  logic [3:0]        lane_locked,
  output logic              slot_even,
  output logic              running,
  output logic              searching,
  output logic              lockstep_event,
  input  logic              bus_valid,
  input  logic              bus_write,
  input  logic [15:0]       bus_addr,
  input  logic [31:0]       bus_wdata,
  output logic              bus_ready,
  output logic [31:0]       bus_rdata,
  output logic              block_valid,
  output logic [1:0]        block_antenna,
  output logic [63:0]       block_i,
  output logic [63:0]       block_q,
  output logic              block_frame,
  output logic              block_gap,
  output logic              saturation_event
);

  logic        sample_valid;
  logic [1:0]  sample_antenna;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_strobe;
  logic        sample_restart;

  input_sched u_input_sched (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .fifo_data      (fifo_data),
    .fifo_wptr_gray (fifo_wptr_gray),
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

  pfb u_pfb (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slot_even        (slot_even),
    .sample_valid     (sample_valid),
    .sample_antenna   (sample_antenna),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .sample_strobe    (sample_strobe),
    .sample_restart   (sample_restart),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_ready        (bus_ready),
    .bus_rdata        (bus_rdata),
    .block_valid      (block_valid),
    .block_antenna    (block_antenna),
    .block_i          (block_i),
    .block_q          (block_q),
    .block_frame      (block_frame),
    .block_gap        (block_gap),
    .saturation_event (saturation_event)
  );

endmodule
