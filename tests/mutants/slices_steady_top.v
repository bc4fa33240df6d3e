  // Check that the slice count changes only while the reducer has no plan
  reg [3:0] last_slices = 4'd0;
  always @(posedge clk) last_slices <= gold_q_job_slices_m1;
  assign lemma_ok = (frame < 4'd4) | (gold_q_job_slices_m1 == last_slices) | ~gold_q_u_reducer_plan_active;
