  // D that may differ, as the correlator's proof leaves it
  // After the reset the correlator's proof gives d_valid, d_user and busy
  // equal in both copies in every cycle, and D equal in the cycle of
  // d_valid and the next correlator cycle of a window that the tracker
  // keeps (window_valid of the rules, which is the tracker's own). The
  // correlator runs on the tracker's gated clock, so its next cycle is the
  // next one with the gate open. Any other D carries a taint.
  logic d_used;
  logic d_kept = 1'b0;
  (* keep *) logic d_taint;

  assign d_used = u_orig.d_valid && window_valid[u_orig.d_user];
  assign d_taint = !(d_used || d_kept);

  always_ff @(posedge clk) begin
    if (u_orig.gate_enable) d_kept <= d_used;
  end

  // The resampler's proof (farrow_wait) takes it that the tracker raises
  // window_done for a user only while that user waits for it, that is after
  // a last sample of its window and once; this part checks that too.
  logic done_unasked;

  assign done_unasked = (orig_window_done & ~waiting) != '0;
