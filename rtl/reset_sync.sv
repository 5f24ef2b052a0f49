// Reset synchronizer: asserts and releases in the target domain
//
// The raw reset is sampled like data, because no ASAP7 scan flip-flop has an
// asynchronous reset. The input must therefore be held for longer than two
// periods of the target clock, which the specification's minimum reset
// lengths cover.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], ~rst_n_in};
  end

  assign rst = stage[STAGES-1];

endmodule
