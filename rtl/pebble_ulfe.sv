// Pebble-ULFE uplink front end, top level
module pebble_ulfe (
  // core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // lanes
  input  logic         rx_fclk0,
  input  logic [3:0]   rx_data0,
  input  logic         rx_strobe0,
  input  logic         rx_fclk1,
  input  logic [3:0]   rx_data1,
  input  logic         rx_strobe1,
  input  logic         rx_fclk2,
  input  logic [3:0]   rx_data2,
  input  logic         rx_strobe2,
  input  logic         rx_fclk3,
  input  logic [3:0]   rx_data3,
  input  logic         rx_strobe3,

  // stream
  output logic [127:0] m_axis_tdata,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // test
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0]  scan_out
);

  // core reset
  logic core_rst;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  // lanes
  logic [3:0]        lane_reset_req;
  logic [3:0]        lane_reset_ack;
  logic [3:0]        lane_word_toggle;
  logic [3:0]        lane_lock_raw;
  logic [4*8*33-1:0] fifo_data;
  logic [15:0]       fifo_wptr_gray;
  logic [15:0]       fifo_rptr_gray;

  lane_rx u_lane0 (
    .rx_fclk        (rx_fclk0),
    .rx_data        (rx_data0),
    .rx_strobe      (rx_strobe0),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .reset_req      (lane_reset_req[0]),
    .reset_ack      (lane_reset_ack[0]),
    .word_toggle    (lane_word_toggle[0]),
    .locked         (lane_lock_raw[0]),
    .fifo_data      (fifo_data[263:0]),
    .fifo_wptr_gray (fifo_wptr_gray[3:0]),
    .fifo_rptr_gray (fifo_rptr_gray[3:0])
  );

  lane_rx u_lane1 (
    .rx_fclk        (rx_fclk1),
    .rx_data        (rx_data1),
    .rx_strobe      (rx_strobe1),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .reset_req      (lane_reset_req[1]),
    .reset_ack      (lane_reset_ack[1]),
    .word_toggle    (lane_word_toggle[1]),
    .locked         (lane_lock_raw[1]),
    .fifo_data      (fifo_data[527:264]),
    .fifo_wptr_gray (fifo_wptr_gray[7:4]),
    .fifo_rptr_gray (fifo_rptr_gray[7:4])
  );

  lane_rx u_lane2 (
    .rx_fclk        (rx_fclk2),
    .rx_data        (rx_data2),
    .rx_strobe      (rx_strobe2),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .reset_req      (lane_reset_req[2]),
    .reset_ack      (lane_reset_ack[2]),
    .word_toggle    (lane_word_toggle[2]),
    .locked         (lane_lock_raw[2]),
    .fifo_data      (fifo_data[791:528]),
    .fifo_wptr_gray (fifo_wptr_gray[11:8]),
    .fifo_rptr_gray (fifo_rptr_gray[11:8])
  );

  lane_rx u_lane3 (
    .rx_fclk        (rx_fclk3),
    .rx_data        (rx_data3),
    .rx_strobe      (rx_strobe3),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .reset_req      (lane_reset_req[3]),
    .reset_ack      (lane_reset_ack[3]),
    .word_toggle    (lane_word_toggle[3]),
    .locked         (lane_lock_raw[3]),
    .fifo_data      (fifo_data[1055:792]),
    .fifo_wptr_gray (fifo_wptr_gray[15:12]),
    .fifo_rptr_gray (fifo_rptr_gray[15:12])
  );

  // lane control
  logic [3:0] lane_reset;
  logic [3:0] lane_alive;
  logic [3:0] lane_in_reset;
  logic [3:0] lane_locked;
  logic [3:0] clock_dead_event;

  lane_control u_lane_control (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .word_toggle      (lane_word_toggle),
    .reset_ack        (lane_reset_ack),
    .locked           (lane_lock_raw),
    .lane_reset       (lane_reset),
    .reset_req        (lane_reset_req),
    .lane_alive       (lane_alive),
    .lane_in_reset    (lane_in_reset),
    .lane_locked      (lane_locked),
    .clock_dead_event (clock_dead_event)
  );

  // input scheduler
  logic        run;
  logic [3:0]  lane_enable;
  logic        slot_even;
  logic        sample_valid;
  logic [1:0]  sample_antenna;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_strobe;
  logic        sample_restart;
  logic        running;
  logic        searching;
  logic        lockstep_event;

  input_sched u_input_sched (
    .clk            (core_clk),
    .rst            (core_rst),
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

  // register bus
  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        pfb_bus_ready;
  logic        ubuf_bus_ready;
  logic        farrow_bus_ready;
  logic        nco_bus_ready;
  logic        tracker_bus_ready;
  logic [31:0] pfb_bus_rdata;
  logic [31:0] ubuf_bus_rdata;
  logic [31:0] farrow_bus_rdata;
  logic [31:0] nco_bus_rdata;
  logic [31:0] tracker_bus_rdata;
  logic        bus_ready;
  logic [31:0] bus_rdata;

  assign bus_ready = pfb_bus_ready | ubuf_bus_ready | farrow_bus_ready | nco_bus_ready | tracker_bus_ready;
  assign bus_rdata = pfb_bus_rdata | ubuf_bus_rdata | farrow_bus_rdata | nco_bus_rdata | tracker_bus_rdata;

  // filterbank
  logic        block_valid;
  logic [1:0]  block_antenna;
  logic [63:0] block_i;
  logic [63:0] block_q;
  logic        block_frame;
  logic        block_gap;
  logic        saturation_event;

  pfb u_pfb (
    .clk              (core_clk),
    .rst              (core_rst),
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
    .bus_ready        (pfb_bus_ready),
    .bus_rdata        (pfb_bus_rdata),
    .block_valid      (block_valid),
    .block_antenna    (block_antenna),
    .block_i          (block_i),
    .block_q          (block_q),
    .block_frame      (block_frame),
    .block_gap        (block_gap),
    .saturation_event (saturation_event)
  );

  // user buffers
  logic        read_valid;
  logic [1:0]  read_user;
  logic [1:0]  read_antenna;
  logic        read_offset;
  logic        advance_valid;
  logic [1:0]  advance_user;
  logic [1:0]  advance_count;
  logic        read_data_valid;
  logic [15:0] read_i;
  logic [15:0] read_q;
  logic        read_frame;
  logic        read_gap;
  logic [35:0] user_fill;
  logic [3:0]  drop_event;

  ubuf u_ubuf (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .slot_even       (slot_even),
    .block_valid     (block_valid),
    .block_antenna   (block_antenna),
    .block_i         (block_i),
    .block_q         (block_q),
    .block_frame     (block_frame),
    .block_gap       (block_gap),
    .read_valid      (read_valid),
    .read_user       (read_user),
    .read_antenna    (read_antenna),
    .read_offset     (read_offset),
    .advance_valid   (advance_valid),
    .advance_user    (advance_user),
    .advance_count   (advance_count),
    .read_data_valid (read_data_valid),
    .read_i          (read_i),
    .read_q          (read_q),
    .read_frame      (read_frame),
    .read_gap        (read_gap),
    .user_fill       (user_fill),
    .drop_event      (drop_event),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ready       (ubuf_bus_ready),
    .bus_rdata       (ubuf_bus_rdata)
  );

  // resampler
  logic [127:0] user_ratio;
  logic [127:0] user_freq;
  logic [3:0]   user_lock;
  logic [3:0]   window_done;
  logic [3:0]   window_updated;
  logic [3:0]   loss_taken;
  logic         beat_credit;

  logic         resampled_valid;
  logic [1:0]   resampled_user;
  logic [1:0]   resampled_antenna;
  logic [15:0]  resampled_i;
  logic [15:0]  resampled_q;
  logic         resampled_frame;
  logic         resampled_loss;
  logic         resampled_saturation;
  logic         resampled_pilot;
  logic [8:0]   resampled_pilot_index;
  logic         resampled_pilot_last;
  logic         resampled_lock;
  logic         resampled_update;
  logic         announced_valid;
  logic [1:0]   announced_user;
  logic [31:0]  announced_freq;

  farrow u_farrow (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .slot_even       (slot_even),
    .read_valid      (read_valid),
    .read_user       (read_user),
    .read_antenna    (read_antenna),
    .read_offset     (read_offset),
    .advance_valid   (advance_valid),
    .advance_user    (advance_user),
    .advance_count   (advance_count),
    .read_data_valid (read_data_valid),
    .read_i          (read_i),
    .read_q          (read_q),
    .read_frame      (read_frame),
    .read_gap        (read_gap),
    .user_fill       (user_fill),
    .user_ratio      (user_ratio),
    .user_freq       (user_freq),
    .user_lock       (user_lock),
    .window_done     (window_done),
    .window_updated  (window_updated),
    .loss_taken      (loss_taken),
    .beat_credit     (beat_credit),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ready       (farrow_bus_ready),
    .bus_rdata       (farrow_bus_rdata),
    .out_valid       (resampled_valid),
    .out_user        (resampled_user),
    .out_antenna     (resampled_antenna),
    .out_i           (resampled_i),
    .out_q           (resampled_q),
    .out_frame       (resampled_frame),
    .out_loss        (resampled_loss),
    .out_saturation  (resampled_saturation),
    .out_pilot       (resampled_pilot),
    .out_pilot_index (resampled_pilot_index),
    .out_pilot_last  (resampled_pilot_last),
    .out_lock        (resampled_lock),
    .out_update      (resampled_update),
    .next_valid      (announced_valid),
    .next_user       (announced_user),
    .next_freq       (announced_freq)
  );

  // NCO
  logic         derotated_valid;
  logic [1:0]   derotated_user;
  logic [1:0]   derotated_antenna;
  logic [15:0]  derotated_i;
  logic [15:0]  derotated_q;
  logic         derotated_frame;
  logic         derotated_loss;
  logic         derotated_saturation;
  logic         derotated_pilot;
  logic [8:0]   derotated_pilot_index;
  logic         derotated_pilot_last;
  logic         derotated_lock;
  logic         derotated_update;

  nco u_nco (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .slot_even       (slot_even),
    .next_valid      (announced_valid),
    .next_user       (announced_user),
    .next_freq       (announced_freq),
    .in_valid        (resampled_valid),
    .in_user         (resampled_user),
    .in_antenna      (resampled_antenna),
    .in_i            (resampled_i),
    .in_q            (resampled_q),
    .in_frame        (resampled_frame),
    .in_loss         (resampled_loss),
    .in_saturation   (resampled_saturation),
    .in_pilot        (resampled_pilot),
    .in_pilot_index  (resampled_pilot_index),
    .in_pilot_last   (resampled_pilot_last),
    .in_lock         (resampled_lock),
    .in_update       (resampled_update),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ready       (nco_bus_ready),
    .bus_rdata       (nco_bus_rdata),
    .out_valid       (derotated_valid),
    .out_user        (derotated_user),
    .out_antenna     (derotated_antenna),
    .out_i           (derotated_i),
    .out_q           (derotated_q),
    .out_frame       (derotated_frame),
    .out_loss        (derotated_loss),
    .out_saturation  (derotated_saturation),
    .out_pilot       (derotated_pilot),
    .out_pilot_index (derotated_pilot_index),
    .out_pilot_last  (derotated_pilot_last),
    .out_lock        (derotated_lock),
    .out_update      (derotated_update)
  );

  // tracker
  tracker u_tracker (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .slot_even      (slot_even),
    .in_valid       (derotated_valid),
    .in_user        (derotated_user),
    .in_antenna     (derotated_antenna),
    .in_i           (derotated_i),
    .in_q           (derotated_q),
    .in_frame       (derotated_frame),
    .in_loss        (derotated_loss),
    .in_saturation  (derotated_saturation),
    .in_pilot       (derotated_pilot),
    .in_pilot_index (derotated_pilot_index),
    .in_pilot_last  (derotated_pilot_last),
    .in_lock        (derotated_lock),
    .in_update      (derotated_update),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ready      (tracker_bus_ready),
    .bus_rdata      (tracker_bus_rdata),
    .user_ratio     (user_ratio),
    .user_freq      (user_freq),
    .user_lock      (user_lock),
    .window_done    (window_done),
    .window_updated (window_updated),
    .loss_taken     (loss_taken)
  );

  // stream output
  axis_out u_axis_out (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .in_valid       (derotated_valid),
    .in_user        (derotated_user),
    .in_antenna     (derotated_antenna),
    .in_i           (derotated_i),
    .in_q           (derotated_q),
    .in_frame       (derotated_frame),
    .in_loss        (derotated_loss),
    .in_saturation  (derotated_saturation),
    .in_pilot       (derotated_pilot),
    .in_pilot_index (derotated_pilot_index),
    .in_pilot_last  (derotated_pilot_last),
    .in_lock        (derotated_lock),
    .in_update      (derotated_update),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .beat_credit    (beat_credit)
  );

  // register port
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_done;
  logic [31:0] req_rdata;
  logic        irq;

  reg_bridge u_reg_bridge (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_rst   (core_rst),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_done   (req_done),
    .req_rdata  (req_rdata),
    .irq_core   (irq)
  );

  csr u_csr (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_done         (req_done),
    .req_rdata        (req_rdata),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_ready        (bus_ready),
    .bus_rdata        (bus_rdata),
    .run              (run),
    .lane_enable      (lane_enable),
    .lane_reset       (lane_reset),
    .lane_locked      (lane_locked),
    .lane_alive       (lane_alive),
    .lane_in_reset    (lane_in_reset),
    .running          (running),
    .searching        (searching),
    .lockstep_event   (lockstep_event),
    .drop_event       (drop_event),
    .saturation_event (saturation_event),
    .clock_dead_event (clock_dead_event),
    .irq              (irq)
  );

  // The flow stitches the scan chains in the layout and rewires scan_in and
  // scan_out, so scan_out is tied off here.
  assign scan_out = '0;

endmodule
