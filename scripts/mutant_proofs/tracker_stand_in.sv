  // correlator outputs through the reset, for the part "reset"
  // The mutant's tracker takes the original's d_valid, d_user and busy in
  // every cycle, and the part checks that the mutant's own correlator gives
  // the same d_valid and d_user; busy changes nothing in the reset, which
  // holds the clock gate open. D is free in each copy, so the CORDIC's data
  // registers may differ when the reset ends, and they are in the spread.
  (* keep *) logic signed [54:0] free_reset_re;
  (* keep *) logic signed [54:0] free_reset_im;
  (* keep *) logic signed [54:0] free_reset_negated_re;
  (* keep *) logic signed [54:0] free_reset_negated_im;
  (* keep *) logic signed [54:0] free_other_re;
  (* keep *) logic signed [54:0] free_other_im;
  (* keep *) logic signed [54:0] free_other_negated_re;
  (* keep *) logic signed [54:0] free_other_negated_im;

  (* keep *) logic signed [54:0] stand_orig_d_re;
  (* keep *) logic signed [54:0] stand_orig_d_im;
  (* keep *) logic signed [54:0] stand_orig_negated_re;
  (* keep *) logic signed [54:0] stand_orig_negated_im;
  (* keep *) logic signed [54:0] stand_d_re;
  (* keep *) logic signed [54:0] stand_d_im;
  (* keep *) logic signed [54:0] stand_negated_re;
  (* keep *) logic signed [54:0] stand_negated_im;

  assign stand_orig_d_re = free_reset_re;
  assign stand_orig_d_im = free_reset_im;
  assign stand_orig_negated_re = free_reset_negated_re;
  assign stand_orig_negated_im = free_reset_negated_im;
  assign stand_d_re = free_other_re;
  assign stand_d_im = free_other_im;
  assign stand_negated_re = free_other_negated_re;
  assign stand_negated_im = free_other_negated_im;
