  // Change the slice count only while the reducer has no plan
  reg [3:0] last_slices = 4'd0;
  always @(posedge clk) last_slices <= job_slices_m1__v;
  assign extra_assumed = first | (job_slices_m1__v == last_slices) | ~gold_q_plan_active;
