  // Check the same of entry 1, which merges do select
  assign lemma_ok = first | (gold_q_sel_right_0_[7:4] == 4'd0);
