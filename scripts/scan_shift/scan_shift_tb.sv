// Scan shift through every chain of the netlist, entered and left by the
// test protocol of the integration notes
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 13;
  localparam real PERIOD = 10.0;
  // scan_en moves this long after the start of a shift period, inside the
  // half-period budget of the shift constraints
  localparam real SCAN_EN_DELAY = 2.5;

  `include "dut.vh"
  `include "chains.vh"

  reg [SHIFTS-1:0] pattern [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer done = 0;
  integer seed = 1;
  // +protocol_only: the protocol alone, without the chains' shift
  // +scan_en_protocol=bad: scan_en moves while the clocks keep pulsing,
  // which the protocol forbids (the check's own self-test)
  reg protocol_only = 0;
  reg [8*8-1:0] protocol = "good";

  // Chain clocks
  wire [CHAINS-1:0] chain_clk = {reg_clk, rx_fclk3, rx_fclk2, rx_fclk1, rx_fclk0, {8{core_clk}}};

  // Every clock pulses at the shift period while clocks_on is 1: it rises
  // at the start of a period (5 ns, 15 ns, ...) and falls half a period
  // later. A pulse that has risen always falls.
  reg clocks_on = 0;
  always begin
    #(PERIOD / 2);
    if (clocks_on)
      {core_clk, rx_fclk0, rx_fclk1, rx_fclk2, rx_fclk3, reg_clk} = 6'b111111;
    #(PERIOD / 2);
    {core_clk, rx_fclk0, rx_fclk1, rx_fclk2, rx_fclk3, reg_clk} = 6'b000000;
  end

  // Test protocol. scan_en moves only in a shift period in which no clock
  // pulses, SCAN_EN_DELAY after its start, so the first clock pulse after a
  // move rises a whole period after that start and falls half a period
  // later. The move into shift follows one capture pulse from reset values;
  // the move out of shift comes after the last shift and is followed by one
  // capture pulse.
  reg shifting = 0;
  integer chain_index, bit_index;
  initial begin
    scan_en = 0;
    core_rst_n = 1;
    reg_rst_n = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($test$plusargs("protocol_only")) protocol_only = 1;
    if ($value$plusargs("scan_en_protocol=%s", protocol)) ;
    for (chain_index = 0; chain_index < CHAINS; chain_index = chain_index + 1)
      for (bit_index = 0; bit_index < SHIFTS; bit_index = bit_index + 1)
        pattern[chain_index][bit_index] = $random(seed);
    // Capture pulse at 5 ns, then the period from 15 ns without a pulse
    clocks_on = 1;
    #6;
    if (protocol != "bad") clocks_on = 0;
    #(9 + SCAN_EN_DELAY);
    scan_en = 1;
    #(PERIOD / 2 - SCAN_EN_DELAY);
    clocks_on = 1;
    shifting = 1;
    wait (done == CHAINS);
    // After the last shift (1 ns past a falling edge), the next period
    // without a pulse, then one capture pulse
    #1;
    if (protocol != "bad") clocks_on = 0;
    #(3 + SCAN_EN_DELAY);
    scan_en = 0;
    #(PERIOD / 2 - SCAN_EN_DELAY);
    clocks_on = 1;
    #7;
    clocks_on = 0;
    #(2 * PERIOD);
    report;
    $finish;
  end

  // Protocol assertions, the conditions under which the shift constraints
  // time scan_en:
  // - every scan enable takes scan_en within the half-period budget: no
  //   clock rises within half a period after scan_en moves;
  // - the multicycle of 2 into the lanes' falling-edge capture flops: no
  //   lane clock falls within a whole period after scan_en moves;
  // - its hold at the falling edge before the move: every lane clock fell
  //   at least half a period before scan_en moves.
  // A run that does not see scan_en move twice has not exercised them.
  realtime moved = -1000.0;
  realtime lane_fell = -1000.0;
  integer moves = 0;
  integer protocol_errors = 0;
  task protocol_error(input [8*48-1:0] what);
    begin
      protocol_errors = protocol_errors + 1;
      if (protocol_errors <= 5)
        $display("scan_shift: protocol: %0s at %0t, scan_en moved at %0t", what, $realtime, moved);
    end
  endtask
  // The time-0 value of the input is not a move
  always @(scan_en) if ($realtime > 0) begin
    moved = $realtime;
    moves = moves + 1;
    if (moved - lane_fell < PERIOD / 2)
      protocol_error("scan_en moves within half a period of a lane fall");
  end
  always @(posedge core_clk or posedge reg_clk or posedge rx_fclk0 or posedge rx_fclk1
           or posedge rx_fclk2 or posedge rx_fclk3)
    if ($realtime - moved < PERIOD / 2)
      protocol_error("clock rises within half a period after scan_en");
  always @(negedge rx_fclk0 or negedge rx_fclk1 or negedge rx_fclk2 or negedge rx_fclk3) begin
    lane_fell = $realtime;
    if ($realtime - moved < PERIOD)
      protocol_error("lane clock falls within a period after scan_en");
  end

  // Shift and compare
  // Every chain launches on the falling edge of its clock, so a lane chain's
  // leading falling-edge flops take the bit one whole cycle later. The bit
  // launched at shift s then shows at scan_out at shift s + length in every
  // chain, inverted once per stage.
  genvar chain;
  generate
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : lane
      integer shift;
      reg expected;
      initial begin
        checked[chain] = 0;
        errors[chain] = 0;
        wait (shifting);
        for (shift = 0; shift < (protocol_only ? 2 : SHIFTS); shift = shift + 1) begin
          @(negedge chain_clk[chain]);
          #1;
          if (shift >= chain_length(chain)) begin
            expected = pattern[chain][shift - chain_length(chain)] ^ chain_length(chain) % 2;
            checked[chain] = checked[chain] + 1;
            if (scan_out[chain] !== expected) begin
              errors[chain] = errors[chain] + 1;
              if (errors[chain] <= 5)
                $display("scan_shift: chain %0d shift %0d at %0t: scan_out %b, expected %b",
                         chain, shift, $time, scan_out[chain], expected);
            end
          end
          scan_in[chain] = pattern[chain][shift];
        end
        done = done + 1;
      end
    end
  endgenerate

  // Report
  task report;
    begin
      if (!protocol_only)
        for (chain_index = 0; chain_index < CHAINS; chain_index = chain_index + 1)
          $display("scan_shift: chain %0d length %0d checked %0d errors %0d",
                   chain_index, chain_length(chain_index), checked[chain_index], errors[chain_index]);
      $display("scan_shift: protocol moves %0d errors %0d", moves, protocol_errors);
    end
  endtask

endmodule
