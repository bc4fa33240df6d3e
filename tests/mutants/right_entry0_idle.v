  // Check that right operand entry 0 is never selected after the reset
  assign lemma_ok = first | (gold_q_sel_right_0_[3:0] == 4'd0);
