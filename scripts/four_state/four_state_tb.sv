// Reset of the netlist from all-X flops at the functional clock periods
`timescale 1ns/1fs

module four_state_tb;

  localparam real CORE_PERIOD = 0.888889;
  localparam real LANE_PERIOD = 2.034505;
  localparam real REG_PERIOD = 10.0;
  localparam real RESET_START = 20.0;
  localparam real RESET_LENGTH = 21.0;
  localparam real CORE_RECOVERY = 2.7;
  localparam real REG_RECOVERY = 30.0;
  localparam real RUN = 400.0;

  `include "dut.vh"
  `include "gates.vh"

  real core_window;
  real reg_window;
  integer core_samples = 0;
  integer reg_samples = 0;
  integer unknown_tvalid = 0;
  integer unknown_tuser = 0;
  integer unknown_ack = 0;
  integer unknown_irq = 0;
  real first_tvalid = -1.0;
  real first_tuser = -1.0;
  real first_ack = -1.0;
  real first_irq = -1.0;
  reg gated = 0;

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(LANE_PERIOD / 2) rx_fclk0 = ~rx_fclk0;
  always #(LANE_PERIOD / 2) rx_fclk1 = ~rx_fclk1;
  always #(LANE_PERIOD / 2) rx_fclk2 = ~rx_fclk2;
  always #(LANE_PERIOD / 2) rx_fclk3 = ~rx_fclk3;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // Reset sequence
  initial begin
    scan_en = 0;
    m_axis_tready = 1;
    core_rst_n = 1;
    reg_rst_n = 1;
    core_window = RESET_START + RESET_LENGTH + CORE_RECOVERY;
    reg_window = RESET_START + RESET_LENGTH + REG_RECOVERY;
    if ($test$plusargs("gated")) begin
      gated = 1;
      force_gates;
    end
    $display("four_state: mode %s, %0d clock gates, reset from %.1f ns for %.1f ns",
             gated ? "gated" : "plain", GATES, RESET_START, RESET_LENGTH);

    #(RESET_START);
    if (gated)
      release_gates;
    core_rst_n = 0;
    reg_rst_n = 0;
    #(RESET_LENGTH);
    core_rst_n = 1;
    reg_rst_n = 1;
    $display("four_state: release at %.3f ns: m_axis_tvalid %b m_axis_tuser %b reg_ack %b reg_irq %b",
             $realtime, m_axis_tvalid, m_axis_tuser, reg_ack, reg_irq);

    #(RUN);
    $display("four_state: end at %.3f ns: m_axis_tvalid %b m_axis_tuser %b reg_ack %b reg_irq %b",
             $realtime, m_axis_tvalid, m_axis_tuser, reg_ack, reg_irq);
    $display("four_state: check m_axis_tvalid from %.3f ns samples %0d unknown %0d first %.3f",
             core_window, core_samples, unknown_tvalid, first_tvalid);
    $display("four_state: check m_axis_tuser from %.3f ns samples %0d unknown %0d first %.3f",
             core_window, core_samples, unknown_tuser, first_tuser);
    $display("four_state: check reg_ack from %.3f ns samples %0d unknown %0d first %.3f",
             reg_window, reg_samples, unknown_ack, first_ack);
    $display("four_state: check reg_irq from %.3f ns samples %0d unknown %0d first %.3f",
             reg_window, reg_samples, unknown_irq, first_irq);
    $finish;
  end

  // Samples mid-cycle
  always @(negedge core_clk)
    if ($realtime >= core_window) begin
      core_samples = core_samples + 1;
      if (^m_axis_tvalid === 1'bx) begin
        unknown_tvalid = unknown_tvalid + 1;
        if (first_tvalid < 0) first_tvalid = $realtime;
      end
      if (^m_axis_tuser === 1'bx) begin
        unknown_tuser = unknown_tuser + 1;
        if (first_tuser < 0) first_tuser = $realtime;
      end
    end

  always @(negedge reg_clk)
    if ($realtime >= reg_window) begin
      reg_samples = reg_samples + 1;
      if (^reg_ack === 1'bx) begin
        unknown_ack = unknown_ack + 1;
        if (first_ack < 0) first_ack = $realtime;
      end
      if (^reg_irq === 1'bx) begin
        unknown_irq = unknown_irq + 1;
        if (first_irq < 0) first_irq = $realtime;
      end
    end

endmodule
