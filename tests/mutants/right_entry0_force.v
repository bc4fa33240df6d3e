  // Hold right operand entry 0 of the original at zero after frame 0
  assign gold_q_sel_right_0_ = {gold_q_sel_right_0__raw[31:4], first ? gold_q_sel_right_0__raw[3:0] : 4'd0};
