  // Claim that the slice count never changes after the reset, which a START disproves
  reg [3:0] last_slices = 4'd0;
  always @(posedge clk) last_slices <= gold_q_job_slices_m1;
  assign lemma_ok = (frame < 4'd6) | (gold_q_job_slices_m1 == last_slices);
