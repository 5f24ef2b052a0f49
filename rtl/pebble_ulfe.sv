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
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

endmodule
