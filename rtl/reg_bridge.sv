// Register port bridge between reg_clk and core_clk
//
// The reg_clk side holds the request fields and sends a request level to the
// core, which executes a transfer only on a rising edge of that level and
// answers with an acknowledge level and held read data. A core reset seen on
// the reg_clk side withdraws a waiting request and completes it with zero
// data and BRIDGE_STATUS.aborted, and BRIDGE_STATUS itself is answered here
// without going to the core.
module reg_bridge
  import ulfe_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_done,
  input  logic [31:0] req_rdata,

  input  logic        irq_core
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    ANSWERED
  } reg_state_t;

  // reg_clk resets
  logic reg_rst;
  logic core_in_reset;

  reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst      (reg_rst)
  );

  reset_sync u_core_reset_seen (
    .clk      (reg_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_in_reset)
  );

  // crossings into reg_clk
  logic req_level;
  logic ack_level;
  logic ack_seen;
  logic [31:0] rdata_hold;

  // The acknowledge synchronizer resets high, so after reg_rst_n the
  // reg_clk side waits for the core's real level before taking a request.
  sync_cell #(.STAGES(2), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (ack_level),
    .q   (ack_seen)
  );

  sync_cell #(.STAGES(2), .RESET_VALUE(1'b0)) u_irq_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (irq_core),
    .q   (reg_irq)
  );

  // reg_clk side
  reg_state_t state;
  logic aborted;
  logic take;
  logic local_access;

  assign take = (state == IDLE) && reg_req && !ack_seen && !core_in_reset;
  assign local_access = (reg_addr == ADDR_BRIDGE_STATUS);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state <= IDLE;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      aborted <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take && local_access) begin
            state <= ANSWERED;
            reg_ack <= 1'b1;
            if (reg_we && reg_wdata[0]) begin
              aborted <= 1'b0;
            end
          end else if (take) begin
            state <= WAIT_CORE;
            req_level <= 1'b1;
          end
        end

        // A host lowers reg_req early only while reg_rst_n is asserted, which
        // the reset synchronizer shows two cycles late. Such a transfer is
        // dropped without an acknowledge; IDLE then waits for the core's
        // acknowledge to fall.
        WAIT_CORE: begin
          if (!reg_req) begin
            state <= IDLE;
            req_level <= 1'b0;
          end else if (ack_seen || core_in_reset) begin
            state <= ANSWERED;
            req_level <= 1'b0;
            reg_ack <= 1'b1;
          end
          if (reg_req && core_in_reset) begin
            aborted <= 1'b1;
          end
        end

        ANSWERED: begin
          if (!reg_req) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          req_level <= 1'b0;
          reg_ack <= 1'b0;
        end
      endcase
    end
  end

  // The request fields and rdata_hold cross without synchronizers. Each is
  // held while the level that qualifies it crosses, so its paths only need a
  // bounded delay in the constraints, not a single-cycle check.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      req_write <= reg_we;
      req_addr <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (take && local_access) begin
      reg_rdata <= reg_we ? 32'd0 : {31'd0, aborted};
    end else if (state == WAIT_CORE && core_in_reset) begin
      reg_rdata <= 32'd0;
    end else if (state == WAIT_CORE && ack_seen) begin
      reg_rdata <= req_write ? 32'd0 : rdata_hold;
    end
  end

  // core side
  logic req_seen;
  logic armed;
  logic busy;
  logic issue;
  logic answer;

  // The request synchronizer resets high, so a level that is already high
  // when the core leaves reset never arms the edge detector.
  sync_cell #(.STAGES(2), .RESET_VALUE(1'b1)) u_req_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (req_level),
    .q   (req_seen)
  );

  // Armed means the level has been seen low since the last transfer was
  // issued. A transfer that finishes while armed was withdrawn by a reg_clk
  // reset, so it gets no acknowledge.
  assign issue = armed && req_seen && !busy;
  assign answer = busy && req_done && req_seen && !armed;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      armed <= 1'b0;
      busy <= 1'b0;
      req_valid <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      req_valid <= issue;

      if (issue) begin
        armed <= 1'b0;
      end else if (!req_seen) begin
        armed <= 1'b1;
      end

      if (issue) begin
        busy <= 1'b1;
      end else if (req_done) begin
        busy <= 1'b0;
      end

      if (answer) begin
        ack_level <= 1'b1;
      end else if (!req_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (answer) begin
      rdata_hold <= req_rdata;
    end
  end

endmodule
