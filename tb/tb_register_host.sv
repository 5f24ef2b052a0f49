// Register port host: four-phase transfers on reg_clk, with time-outs and protocol checks
module tb_register_host (
  input  logic        clock,
  input  logic        reset_n,
  output logic        request,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // Cycles allowed for each phase of a transfer. An indirect access may wait for its macro port.
  int limit = 300;

  realtime last_edge = -1.0;
  int last_cycles = 0;
  int transfers = 0;

  initial begin
    request = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
  end

  function automatic string kind(bit is_write);
    if (is_write) return "write";
    return "read";
  endfunction

  // One transfer. done stays low when the register port reset cut it short, since the host
  // drops its request in reset as any bus master does.
  task automatic transfer(input bit is_write, input logic [15:0] where, input logic [31:0] value,
                          output logic [31:0] answer, output bit done);
    int cycles = 0;

    answer = '0;
    done = 1'b0;

    // Start in the cycle after the previous transfer when called right after it
    if ($realtime != last_edge) @(posedge clock);
    while (!reset_n) @(posedge clock);
    request <= 1'b1;
    write <= is_write;
    address <= where;
    write_data <= value;

    do begin
      @(posedge clock);
      last_edge = $realtime;
      if (!reset_n) begin
        request <= 1'b0;
        return;
      end
      cycles++;
      if (cycles > limit) begin
        tb_report::fatal($sformatf("register %s of 0x%04h: no reg_ack within %0d cycles",
                                   kind(is_write), where, limit));
      end
    end while (!acknowledge);

    answer = read_data;
    done = 1'b1;
    request <= 1'b0;
    last_cycles = cycles;
    transfers++;

    cycles = 0;
    do begin
      @(posedge clock);
      last_edge = $realtime;
      if (!reset_n) return;
      cycles++;
      if (cycles > limit) begin
        tb_report::fatal($sformatf("register %s of 0x%04h: reg_ack still high %0d cycles after reg_req fell",
                                   kind(is_write), where, limit));
      end
    end while (acknowledge);
  endtask

  task automatic write_register(input logic [15:0] where, input logic [31:0] value);
    logic [31:0] unused;
    bit done;

    transfer(1'b1, where, value, unused, done);
    if (!done) tb_report::error($sformatf("register write of 0x%04h cut by the register port reset", where));
  endtask

  task automatic read_register(input logic [15:0] where, output logic [31:0] value);
    bit done;

    transfer(1'b0, where, '0, value, done);
    if (!done) tb_report::error($sformatf("register read of 0x%04h cut by the register port reset", where));
  endtask

  task automatic check_register(input logic [15:0] where, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;

    read_register(where, value);
    if ((value & mask) !== (expected & mask)) begin
      tb_report::error($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                                 where, value, expected, mask));
    end
  endtask

  // Read until the masked value appears
  task automatic poll_register(input logic [15:0] where, input logic [31:0] mask, input logic [31:0] expected,
                               input real limit_ns, output logic [31:0] value);
    realtime deadline = $realtime + limit_ns;

    do begin
      read_register(where, value);
      if ($realtime > deadline) begin
        tb_report::fatal($sformatf("register 0x%04h still reads 0x%08h after %.0f ns, waiting for 0x%08h under mask 0x%08h",
                                   where, value, limit_ns, expected, mask));
      end
    end while ((value & mask) !== (expected & mask));
  endtask

  // protocol checks
  logic request_seen = 1'b0;
  logic acknowledge_seen = 1'b0;
  int reset_cycles = 0;
  int since_reset = 1000;

  always @(posedge clock) begin
    if (!reset_n) begin
      reset_cycles++;
      since_reset = 0;
    end else begin
      reset_cycles = 0;
      if (since_reset < 1000) since_reset++;
    end

    if (acknowledge && !acknowledge_seen && !request_seen && reset_n) begin
      tb_report::error("reg_ack rose with reg_req low");
    end
    if (!acknowledge && acknowledge_seen && request_seen && since_reset > 2) begin
      tb_report::error("reg_ack fell while reg_req was still high");
    end

    // The reset goes through a synchronizer first
    if (reset_cycles > 4 && acknowledge) tb_report::error("reg_ack high in the register port reset");

    request_seen = request;
    acknowledge_seen = acknowledge;
  end

  // Back to the state at time zero, between the tests of a run, with no transfer in progress
  function automatic void clear();
    request = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
    last_edge = -1.0;
    last_cycles = 0;
    transfers = 0;
    request_seen = 1'b0;
    acknowledge_seen = 1'b0;
    reset_cycles = 0;
    since_reset = 1000;
  endfunction

endmodule
