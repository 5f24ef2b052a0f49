// Block registers and register bus master
//
// Each request from the bridge is first captured into the bus fields, then
// decoded in the next cycle. Addresses owned by a unit go out on the register
// bus and wait for that unit's bus_ready, while the block registers and every
// unmapped address are answered here, so a request never waits on a bus that
// nobody answers.
module csr
  import ulfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        req_done,
  output logic [31:0] req_rdata,

  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ready,
  input  logic [31:0] bus_rdata,

  output logic        run,
  output logic [3:0]  lane_enable,
  output logic [3:0]  lane_reset,

  input  logic [3:0]  lane_locked,
  input  logic [3:0]  lane_alive,
  input  logic [3:0]  lane_in_reset,
  input  logic        running,
  input  logic        searching,

  input  logic        lockstep_event,
  input  logic [3:0]  drop_event,
  input  logic        saturation_event,
  input  logic [3:0]  clock_dead_event,

  output logic        irq
);

  // unit addresses
  localparam logic [15:0] COEF_LAST = ADDR_COEF + 16'(16 * TAPS - 4);
  localparam logic [15:0] DROP_COUNT_LAST = ADDR_DROP_COUNT + 16'h000C;

  logic unit_address;
  logic user_address;

  assign user_address = (bus_addr[15:8] == ADDR_USER[15:8]) && (bus_addr[5:0] <= USER_PHASE);

  always_comb begin
    unit_address = 1'b0;
    if (bus_addr >= ADDR_DROP_COUNT && bus_addr <= DROP_COUNT_LAST) begin
      unit_address = 1'b1;
    end
    if (bus_addr >= ADDR_COEF && bus_addr <= COEF_LAST) begin
      unit_address = 1'b1;
    end
    if (user_address) begin
      unit_address = 1'b1;
    end
    if (bus_addr == ADDR_SINE_ADDR || bus_addr == ADDR_SINE_DATA) begin
      unit_address = 1'b1;
    end
    if (bus_addr == ADDR_PILOT_ADDR || bus_addr == ADDR_PILOT_DATA_LO || bus_addr == ADDR_PILOT_DATA_HI) begin
      unit_address = 1'b1;
    end
    if (bus_addr[1:0] != 2'b00) begin
      unit_address = 1'b0;
    end
  end

  // request sequence
  logic decode;
  logic local_access;

  assign local_access = decode && !unit_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode <= 1'b0;
      bus_valid <= 1'b0;
      req_done <= 1'b0;
    end else begin
      decode <= req_valid;
      bus_valid <= (bus_valid && !bus_ready) || (decode && unit_address);
      req_done <= local_access || (bus_valid && bus_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      bus_write <= req_write;
      bus_addr <= req_addr;
      bus_wdata <= req_wdata;
    end
  end

  // block registers
  logic [9:0]  events;
  logic [9:0]  irq_enable;
  logic [9:0]  events_set;
  logic [9:0]  events_clear;
  logic        local_write;

  assign local_write = local_access && bus_write;
  assign events_set = {clock_dead_event, saturation_event, drop_event, lockstep_event};
  assign events_clear = (local_write && bus_addr == ADDR_EVENTS) ? bus_wdata[9:0] : 10'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      lane_enable <= 4'd0;
      lane_reset <= 4'd0;
      irq_enable <= 10'd0;
      events <= 10'd0;
      irq <= 1'b0;
    end else begin
      if (local_write && bus_addr == ADDR_CONTROL) begin
        run <= bus_wdata[0];
        lane_enable <= bus_wdata[7:4];
        lane_reset <= bus_wdata[11:8];
      end

      if (local_write && bus_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= bus_wdata[9:0];
      end

      // An event that arrives with its clear is kept.
      events <= (events & ~events_clear) | events_set;

      irq <= |(events & irq_enable);
    end
  end

  // read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    case (bus_addr)
      ADDR_ID:         local_rdata = ID_VALUE;
      ADDR_CONTROL:    local_rdata = {20'd0, lane_reset, lane_enable, 3'd0, run};
      ADDR_STATUS:     local_rdata = {18'd0, searching, running, lane_in_reset, lane_alive, lane_locked};
      ADDR_EVENTS:     local_rdata = {22'd0, events};
      ADDR_IRQ_ENABLE: local_rdata = {22'd0, irq_enable};
      default:         local_rdata = 32'd0;
    endcase
  end

  // The read data come back from units along the whole strip, so they are
  // taken in every cycle of a bus access, selected by bus_valid alone. Units
  // drive zero until they answer, and the value of the bus_ready cycle stays.
  always_ff @(posedge clk) begin
    if (local_access) begin
      req_rdata <= bus_write ? 32'd0 : local_rdata;
    end else if (bus_valid) begin
      req_rdata <= bus_rdata;
    end
  end

endmodule
