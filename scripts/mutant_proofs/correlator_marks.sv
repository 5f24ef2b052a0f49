  // marks of data from before the reset
  // An accumulator entry is fresh once a sample has written it from a clean
  // read, and a read is clean at a first instant or from fresh entries. A
  // stage is clean when its sample read clean. The marks follow the original
  // copy, whose control the mutant shares after the reset.
  logic [15:0] fresh_re;
  logic [15:0] fresh_im;
  logic [3:0]  read_entry;
  logic [3:0]  write_entry_re;
  logic [3:0]  write_entry_im;
  logic        read_clean;
  logic [5:2]  clean;
  logic        running_clean;
  logic        d_clean;

  assign read_entry = {u_orig.stage_user[1], u_orig.stage_antenna[1]};
  assign write_entry_re = {u_orig.stage_user[2], u_orig.stage_antenna[2]};
  assign write_entry_im = {u_orig.stage_user[3], u_orig.stage_antenna[3]};
  assign read_clean = u_orig.stage_first || (fresh_re[read_entry] && fresh_im[read_entry]);

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_re <= '0;
      fresh_im <= '0;
      clean <= '0;
      running_clean <= 1'b1;
      d_clean <= 1'b1;
    end else begin
      clean <= {clean[4:2], read_clean};
      if (u_orig.stage_valid[2]) fresh_re[write_entry_re] <= clean[2];
      if (u_orig.stage_valid[3]) fresh_im[write_entry_im] <= clean[3];
      if (u_orig.window_end) begin
        running_clean <= 1'b1;
        d_clean <= running_clean && clean[5];
      end else if (u_orig.stage_last[4]) begin
        running_clean <= running_clean && clean[4];
      end else if (u_orig.stage_last[5]) begin
        running_clean <= running_clean && clean[5];
      end
    end
  end

  // D in use
  // The CORDIC reads D in the cycle of d_valid and in the next one, and the
  // tracker ignores the outcome of a window that is not valid.
  logic d_used;
  logic d_kept = 1'b0;

  assign d_used = orig_d_valid && window_valid[orig_d_user];

  always_ff @(posedge clk) begin
    d_kept <= d_used;
  end

  // windows lemma, on the original alone
  // A window that the tracker keeps stores and delivers clean data only. It
  // also gives the data lemma two pipeline facts: no two samples in adjacent
  // stages, and no last flag without its sample.
  logic windows_lemma;

  always_comb begin
    windows_lemma = (!d_used || d_clean) && (!d_kept || d_clean);
    for (int n = 3; n < 5; n++) begin
      if (u_orig.stage_last[n] && window_valid[u_orig.stage_user[n]] && !clean[n]) windows_lemma = 1'b0;
    end
    for (int n = 1; n < 5; n++) begin
      if (u_orig.stage_valid[n] && u_orig.stage_valid[n+1]) windows_lemma = 1'b0;
    end
    if ((u_orig.stage_last & ~u_orig.stage_valid) != '0) windows_lemma = 1'b0;
  end

  // data lemma, over both copies
  // Clean data are equal in both copies, and so is everything that never
  // depends on the accumulators.
  logic        data_lemma;
  logic [15:0] accumulators_equal;
  logic [15:0] previous_equal;
  logic [5:2]  stages_equal;
  logic        running_equal;
  logic        d_equal;
  logic        parts_equal;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      accumulators_equal[e] = (!fresh_re[e] || u_orig.accumulator_re[e] == u_mutant.accumulator_re[e])
                              && (!fresh_im[e] || u_orig.accumulator_im[e] == u_mutant.accumulator_im[e]);
      previous_equal[e] = u_orig.previous_re[e] == u_mutant.previous_re[e]
                          && u_orig.previous_im[e] == u_mutant.previous_im[e];
    end
  end

  assign stages_equal[2] = !(u_orig.stage_valid[2] && clean[2])
                           || (u_orig.sum_re == u_mutant.sum_re && u_orig.sum_im == u_mutant.sum_im);
  assign stages_equal[3] = !(u_orig.stage_valid[3] && clean[3])
                           || (u_orig.sum_im == u_mutant.sum_im && u_orig.value == u_mutant.value);
  // The differential products load only for the last instant, behind the
  // window-end gate, so they are compared only there.
  assign stages_equal[4] = !(u_orig.stage_valid[4] && clean[4])
                           || (u_orig.value == u_mutant.value
                               && (!u_orig.stage_last[4]
                                   || (u_orig.differential_sum == u_mutant.differential_sum
                                       && u_orig.differential_carry == u_mutant.differential_carry)));
  assign stages_equal[5] = !(u_orig.stage_last[5] && clean[5])
                           || (u_orig.differential_sum == u_mutant.differential_sum
                               && u_orig.differential_carry == u_mutant.differential_carry);
  assign running_equal = !running_clean
                         || (u_orig.running_re == u_mutant.running_re && u_orig.running_im == u_mutant.running_im
                             && u_orig.running_negative_re == u_mutant.running_negative_re
                             && u_orig.running_negative_im == u_mutant.running_negative_im);
  assign d_equal = !d_clean
                   || (orig_d_re == mutant_d_re && orig_d_im == mutant_d_im && orig_negated_re == mutant_negated_re
                       && orig_negated_im == mutant_negated_im);
  assign parts_equal = u_orig.part_negative == u_mutant.part_negative && u_orig.part_one == u_mutant.part_one
                       && u_orig.part_two == u_mutant.part_two;

  logic control_equal;

  always_comb begin
    control_equal = u_orig.stage_valid == u_mutant.stage_valid && u_orig.stage_last == u_mutant.stage_last
                    && u_orig.stage_first == u_mutant.stage_first && u_orig.d_valid == u_mutant.d_valid
                    && u_orig.product_sum == u_mutant.product_sum && u_orig.product_carry == u_mutant.product_carry
                    && u_orig.pilot == u_mutant.pilot && u_orig.held_i == u_mutant.held_i
                    && u_orig.held_q == u_mutant.held_q;
    for (int n = 1; n < 6; n++) begin
      if (u_orig.stage_user[n] != u_mutant.stage_user[n] || u_orig.stage_antenna[n] != u_mutant.stage_antenna[n]) begin
        control_equal = 1'b0;
      end
    end
    for (int m = 0; m < 2; m++) begin
      if (u_orig.operand[m] != u_mutant.operand[m] || u_orig.digit_negative[m] != u_mutant.digit_negative[m]
          || u_orig.digit_one[m] != u_mutant.digit_one[m] || u_orig.digit_two[m] != u_mutant.digit_two[m]) begin
        control_equal = 1'b0;
      end
    end
  end

  assign data_lemma = &accumulators_equal && &previous_equal && &stages_equal && running_equal && d_equal
                      && parts_equal && control_equal;
