  // FIFO entries that the lane wrote in its logic reset and has not written
  // since; the core drains these unread
  logic [7:0] stale = '0;
  logic [7:0] entry_differs;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (u_orig.logic_rst) begin
        stale[e] <= 1'b1;
      end else if (u_orig.write_enable && u_orig.write_pointer[2:0] == 3'(e)) begin
        stale[e] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++) entry_differs[e] = orig_fifo_data[33*e +: 33] != mutant_fifo_data[33*e +: 33];
  end

  assign environment_ok = 1'b1;
