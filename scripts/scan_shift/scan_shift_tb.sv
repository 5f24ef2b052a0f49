// Scan shift through every chain of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 13;
  localparam real PERIOD = 10.0;

  `include "dut.vh"
  `include "chains.vh"

  reg [SHIFTS-1:0] pattern [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer done = 0;
  integer seed = 1;

  // Chain clocks
  wire [CHAINS-1:0] chain_clk = {reg_clk, rx_fclk3, rx_fclk2, rx_fclk1, rx_fclk0, {8{core_clk}}};

  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) rx_fclk0 = ~rx_fclk0;
  always #(PERIOD / 2) rx_fclk1 = ~rx_fclk1;
  always #(PERIOD / 2) rx_fclk2 = ~rx_fclk2;
  always #(PERIOD / 2) rx_fclk3 = ~rx_fclk3;
  always #(PERIOD / 2) reg_clk = ~reg_clk;

  // Pattern
  integer chain_index, bit_index;
  initial begin
    scan_en = 1;
    core_rst_n = 1;
    reg_rst_n = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    for (chain_index = 0; chain_index < CHAINS; chain_index = chain_index + 1)
      for (bit_index = 0; bit_index < SHIFTS; bit_index = bit_index + 1)
        pattern[chain_index][bit_index] = $random(seed);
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
        for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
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
  initial begin
    wait (done == CHAINS);
    for (chain_index = 0; chain_index < CHAINS; chain_index = chain_index + 1)
      $display("scan_shift: chain %0d length %0d checked %0d errors %0d",
               chain_index, chain_length(chain_index), checked[chain_index], errors[chain_index]);
    $finish;
  end

endmodule
