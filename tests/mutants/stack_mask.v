  // Read a stack row as zero until it has been written outside reset
  // A row that reset or scan writes holds an adder result that no operation asked for. The lemma checks that
  // no operation reads such a row, so the zero never reaches an output.
  wire lemma_gold;
  wire lemma_mutant;
  reg gold_clean_0_0 = 1'b0;
  wire gold_write_0_0 = (gold_q_capture_valid & gold_q_capture_target[0]) | gold_q_write_row_0_[0] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_0_0) gold_clean_0_0 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_0__g_row_0__row_word_31_0_ = gold_clean_0_0 ? gold_q_g_entry_0__g_row_0__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_0__g_row_0__row_word_63_32_ = gold_clean_0_0 ? gold_q_g_entry_0__g_row_0__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_0__g_row_0__row_word_95_64_ = gold_clean_0_0 ? gold_q_g_entry_0__g_row_0__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_0__g_row_0__row_word_127_96_ = gold_clean_0_0 ? gold_q_g_entry_0__g_row_0__row_word_127_96__raw : 32'd0;
  reg gold_clean_0_1 = 1'b0;
  wire gold_write_0_1 = (gold_q_capture_valid & gold_q_capture_target[0]) | gold_q_write_row_0_[1] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_0_1) gold_clean_0_1 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_0__g_row_1__row_word_31_0_ = gold_clean_0_1 ? gold_q_g_entry_0__g_row_1__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_0__g_row_1__row_word_63_32_ = gold_clean_0_1 ? gold_q_g_entry_0__g_row_1__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_0__g_row_1__row_word_95_64_ = gold_clean_0_1 ? gold_q_g_entry_0__g_row_1__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_0__g_row_1__row_word_127_96_ = gold_clean_0_1 ? gold_q_g_entry_0__g_row_1__row_word_127_96__raw : 32'd0;
  reg gold_clean_0_2 = 1'b0;
  wire gold_write_0_2 = (gold_q_capture_valid & gold_q_capture_target[0]) | gold_q_write_row_0_[2] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_0_2) gold_clean_0_2 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_0__g_row_2__row_word_31_0_ = gold_clean_0_2 ? gold_q_g_entry_0__g_row_2__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_0__g_row_2__row_word_63_32_ = gold_clean_0_2 ? gold_q_g_entry_0__g_row_2__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_0__g_row_2__row_word_95_64_ = gold_clean_0_2 ? gold_q_g_entry_0__g_row_2__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_0__g_row_2__row_word_127_96_ = gold_clean_0_2 ? gold_q_g_entry_0__g_row_2__row_word_127_96__raw : 32'd0;
  reg gold_clean_0_3 = 1'b0;
  wire gold_write_0_3 = (gold_q_capture_valid & gold_q_capture_target[0]) | gold_q_write_row_0_[3] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_0_3) gold_clean_0_3 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_0__g_row_3__row_word_31_0_ = gold_clean_0_3 ? gold_q_g_entry_0__g_row_3__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_0__g_row_3__row_word_63_32_ = gold_clean_0_3 ? gold_q_g_entry_0__g_row_3__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_0__g_row_3__row_word_95_64_ = gold_clean_0_3 ? gold_q_g_entry_0__g_row_3__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_0__g_row_3__row_word_127_96_ = gold_clean_0_3 ? gold_q_g_entry_0__g_row_3__row_word_127_96__raw : 32'd0;
  reg gold_clean_1_0 = 1'b0;
  wire gold_write_1_0 = (gold_q_capture_valid & gold_q_capture_target[1]) | gold_q_write_row_0_[4] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_1_0) gold_clean_1_0 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_1__g_row_0__row_word_31_0_ = gold_clean_1_0 ? gold_q_g_entry_1__g_row_0__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_1__g_row_0__row_word_63_32_ = gold_clean_1_0 ? gold_q_g_entry_1__g_row_0__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_1__g_row_0__row_word_95_64_ = gold_clean_1_0 ? gold_q_g_entry_1__g_row_0__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_1__g_row_0__row_word_127_96_ = gold_clean_1_0 ? gold_q_g_entry_1__g_row_0__row_word_127_96__raw : 32'd0;
  reg gold_clean_1_1 = 1'b0;
  wire gold_write_1_1 = (gold_q_capture_valid & gold_q_capture_target[1]) | gold_q_write_row_0_[5] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_1_1) gold_clean_1_1 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_1__g_row_1__row_word_31_0_ = gold_clean_1_1 ? gold_q_g_entry_1__g_row_1__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_1__g_row_1__row_word_63_32_ = gold_clean_1_1 ? gold_q_g_entry_1__g_row_1__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_1__g_row_1__row_word_95_64_ = gold_clean_1_1 ? gold_q_g_entry_1__g_row_1__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_1__g_row_1__row_word_127_96_ = gold_clean_1_1 ? gold_q_g_entry_1__g_row_1__row_word_127_96__raw : 32'd0;
  reg gold_clean_1_2 = 1'b0;
  wire gold_write_1_2 = (gold_q_capture_valid & gold_q_capture_target[1]) | gold_q_write_row_0_[6] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_1_2) gold_clean_1_2 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_1__g_row_2__row_word_31_0_ = gold_clean_1_2 ? gold_q_g_entry_1__g_row_2__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_1__g_row_2__row_word_63_32_ = gold_clean_1_2 ? gold_q_g_entry_1__g_row_2__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_1__g_row_2__row_word_95_64_ = gold_clean_1_2 ? gold_q_g_entry_1__g_row_2__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_1__g_row_2__row_word_127_96_ = gold_clean_1_2 ? gold_q_g_entry_1__g_row_2__row_word_127_96__raw : 32'd0;
  reg gold_clean_1_3 = 1'b0;
  wire gold_write_1_3 = (gold_q_capture_valid & gold_q_capture_target[1]) | gold_q_write_row_0_[7] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_1_3) gold_clean_1_3 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_1__g_row_3__row_word_31_0_ = gold_clean_1_3 ? gold_q_g_entry_1__g_row_3__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_1__g_row_3__row_word_63_32_ = gold_clean_1_3 ? gold_q_g_entry_1__g_row_3__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_1__g_row_3__row_word_95_64_ = gold_clean_1_3 ? gold_q_g_entry_1__g_row_3__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_1__g_row_3__row_word_127_96_ = gold_clean_1_3 ? gold_q_g_entry_1__g_row_3__row_word_127_96__raw : 32'd0;
  reg gold_clean_2_0 = 1'b0;
  wire gold_write_2_0 = (gold_q_capture_valid & gold_q_capture_target[2]) | gold_q_write_row_0_[8] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_2_0) gold_clean_2_0 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_2__g_row_0__row_word_31_0_ = gold_clean_2_0 ? gold_q_g_entry_2__g_row_0__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_2__g_row_0__row_word_63_32_ = gold_clean_2_0 ? gold_q_g_entry_2__g_row_0__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_2__g_row_0__row_word_95_64_ = gold_clean_2_0 ? gold_q_g_entry_2__g_row_0__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_2__g_row_0__row_word_127_96_ = gold_clean_2_0 ? gold_q_g_entry_2__g_row_0__row_word_127_96__raw : 32'd0;
  reg gold_clean_2_1 = 1'b0;
  wire gold_write_2_1 = (gold_q_capture_valid & gold_q_capture_target[2]) | gold_q_write_row_0_[9] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_2_1) gold_clean_2_1 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_2__g_row_1__row_word_31_0_ = gold_clean_2_1 ? gold_q_g_entry_2__g_row_1__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_2__g_row_1__row_word_63_32_ = gold_clean_2_1 ? gold_q_g_entry_2__g_row_1__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_2__g_row_1__row_word_95_64_ = gold_clean_2_1 ? gold_q_g_entry_2__g_row_1__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_2__g_row_1__row_word_127_96_ = gold_clean_2_1 ? gold_q_g_entry_2__g_row_1__row_word_127_96__raw : 32'd0;
  reg gold_clean_2_2 = 1'b0;
  wire gold_write_2_2 = (gold_q_capture_valid & gold_q_capture_target[2]) | gold_q_write_row_0_[10] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_2_2) gold_clean_2_2 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_2__g_row_2__row_word_31_0_ = gold_clean_2_2 ? gold_q_g_entry_2__g_row_2__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_2__g_row_2__row_word_63_32_ = gold_clean_2_2 ? gold_q_g_entry_2__g_row_2__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_2__g_row_2__row_word_95_64_ = gold_clean_2_2 ? gold_q_g_entry_2__g_row_2__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_2__g_row_2__row_word_127_96_ = gold_clean_2_2 ? gold_q_g_entry_2__g_row_2__row_word_127_96__raw : 32'd0;
  reg gold_clean_2_3 = 1'b0;
  wire gold_write_2_3 = (gold_q_capture_valid & gold_q_capture_target[2]) | gold_q_write_row_0_[11] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_2_3) gold_clean_2_3 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_2__g_row_3__row_word_31_0_ = gold_clean_2_3 ? gold_q_g_entry_2__g_row_3__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_2__g_row_3__row_word_63_32_ = gold_clean_2_3 ? gold_q_g_entry_2__g_row_3__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_2__g_row_3__row_word_95_64_ = gold_clean_2_3 ? gold_q_g_entry_2__g_row_3__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_2__g_row_3__row_word_127_96_ = gold_clean_2_3 ? gold_q_g_entry_2__g_row_3__row_word_127_96__raw : 32'd0;
  reg gold_clean_3_0 = 1'b0;
  wire gold_write_3_0 = (gold_q_capture_valid & gold_q_capture_target[3]) | gold_q_write_row_0_[12] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_3_0) gold_clean_3_0 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_3__g_row_0__row_word_31_0_ = gold_clean_3_0 ? gold_q_g_entry_3__g_row_0__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_3__g_row_0__row_word_63_32_ = gold_clean_3_0 ? gold_q_g_entry_3__g_row_0__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_3__g_row_0__row_word_95_64_ = gold_clean_3_0 ? gold_q_g_entry_3__g_row_0__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_3__g_row_0__row_word_127_96_ = gold_clean_3_0 ? gold_q_g_entry_3__g_row_0__row_word_127_96__raw : 32'd0;
  reg gold_clean_3_1 = 1'b0;
  wire gold_write_3_1 = (gold_q_capture_valid & gold_q_capture_target[3]) | gold_q_write_row_0_[13] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_3_1) gold_clean_3_1 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_3__g_row_1__row_word_31_0_ = gold_clean_3_1 ? gold_q_g_entry_3__g_row_1__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_3__g_row_1__row_word_63_32_ = gold_clean_3_1 ? gold_q_g_entry_3__g_row_1__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_3__g_row_1__row_word_95_64_ = gold_clean_3_1 ? gold_q_g_entry_3__g_row_1__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_3__g_row_1__row_word_127_96_ = gold_clean_3_1 ? gold_q_g_entry_3__g_row_1__row_word_127_96__raw : 32'd0;
  reg gold_clean_3_2 = 1'b0;
  wire gold_write_3_2 = (gold_q_capture_valid & gold_q_capture_target[3]) | gold_q_write_row_0_[14] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_3_2) gold_clean_3_2 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_3__g_row_2__row_word_31_0_ = gold_clean_3_2 ? gold_q_g_entry_3__g_row_2__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_3__g_row_2__row_word_63_32_ = gold_clean_3_2 ? gold_q_g_entry_3__g_row_2__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_3__g_row_2__row_word_95_64_ = gold_clean_3_2 ? gold_q_g_entry_3__g_row_2__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_3__g_row_2__row_word_127_96_ = gold_clean_3_2 ? gold_q_g_entry_3__g_row_2__row_word_127_96__raw : 32'd0;
  reg gold_clean_3_3 = 1'b0;
  wire gold_write_3_3 = (gold_q_capture_valid & gold_q_capture_target[3]) | gold_q_write_row_0_[15] | rst__v | scan_en__v;
  always @(posedge clk) if (gold_write_3_3) gold_clean_3_3 <= ~(rst__v | scan_en__v);
  assign gold_q_g_entry_3__g_row_3__row_word_31_0_ = gold_clean_3_3 ? gold_q_g_entry_3__g_row_3__row_word_31_0__raw : 32'd0;
  assign gold_q_g_entry_3__g_row_3__row_word_63_32_ = gold_clean_3_3 ? gold_q_g_entry_3__g_row_3__row_word_63_32__raw : 32'd0;
  assign gold_q_g_entry_3__g_row_3__row_word_95_64_ = gold_clean_3_3 ? gold_q_g_entry_3__g_row_3__row_word_95_64__raw : 32'd0;
  assign gold_q_g_entry_3__g_row_3__row_word_127_96_ = gold_clean_3_3 ? gold_q_g_entry_3__g_row_3__row_word_127_96__raw : 32'd0;
  assign lemma_gold = 1'b1
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[0] | gold_q_sel_right_0_[0]) | gold_clean_0_0)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[1] | gold_q_sel_right_0_[1]) | gold_clean_0_1)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[2] | gold_q_sel_right_0_[2]) | gold_clean_0_2)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[3] | gold_q_sel_right_0_[3]) | gold_clean_0_3)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[4] | gold_q_sel_right_0_[4]) | gold_clean_1_0)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[5] | gold_q_sel_right_0_[5]) | gold_clean_1_1)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[6] | gold_q_sel_right_0_[6]) | gold_clean_1_2)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[7] | gold_q_sel_right_0_[7]) | gold_clean_1_3)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[8] | gold_q_sel_right_0_[8]) | gold_clean_2_0)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[9] | gold_q_sel_right_0_[9]) | gold_clean_2_1)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[10] | gold_q_sel_right_0_[10]) | gold_clean_2_2)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[11] | gold_q_sel_right_0_[11]) | gold_clean_2_3)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[12] | gold_q_sel_right_0_[12]) | gold_clean_3_0)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[13] | gold_q_sel_right_0_[13]) | gold_clean_3_1)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[14] | gold_q_sel_right_0_[14]) | gold_clean_3_2)
    & (~gold_q_op_active | ~(gold_q_sel_left_0_[15] | gold_q_sel_right_0_[15]) | gold_clean_3_3);
  reg mutant_clean_0_0 = 1'b0;
  wire mutant_write_0_0 = (mutant_q_capture_valid & mutant_q_capture_target[0]) | mutant_q_write_row_0_[0] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_0_0) mutant_clean_0_0 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_0__g_row_0__row_word_31_0_ = mutant_clean_0_0 ? mutant_q_g_entry_0__g_row_0__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_0__g_row_0__row_word_63_32_ = mutant_clean_0_0 ? mutant_q_g_entry_0__g_row_0__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_0__g_row_0__row_word_95_64_ = mutant_clean_0_0 ? mutant_q_g_entry_0__g_row_0__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_0__g_row_0__row_word_127_96_ = mutant_clean_0_0 ? mutant_q_g_entry_0__g_row_0__row_word_127_96__raw : 32'd0;
  reg mutant_clean_0_1 = 1'b0;
  wire mutant_write_0_1 = (mutant_q_capture_valid & mutant_q_capture_target[0]) | mutant_q_write_row_0_[1] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_0_1) mutant_clean_0_1 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_0__g_row_1__row_word_31_0_ = mutant_clean_0_1 ? mutant_q_g_entry_0__g_row_1__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_0__g_row_1__row_word_63_32_ = mutant_clean_0_1 ? mutant_q_g_entry_0__g_row_1__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_0__g_row_1__row_word_95_64_ = mutant_clean_0_1 ? mutant_q_g_entry_0__g_row_1__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_0__g_row_1__row_word_127_96_ = mutant_clean_0_1 ? mutant_q_g_entry_0__g_row_1__row_word_127_96__raw : 32'd0;
  reg mutant_clean_0_2 = 1'b0;
  wire mutant_write_0_2 = (mutant_q_capture_valid & mutant_q_capture_target[0]) | mutant_q_write_row_0_[2] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_0_2) mutant_clean_0_2 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_0__g_row_2__row_word_31_0_ = mutant_clean_0_2 ? mutant_q_g_entry_0__g_row_2__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_0__g_row_2__row_word_63_32_ = mutant_clean_0_2 ? mutant_q_g_entry_0__g_row_2__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_0__g_row_2__row_word_95_64_ = mutant_clean_0_2 ? mutant_q_g_entry_0__g_row_2__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_0__g_row_2__row_word_127_96_ = mutant_clean_0_2 ? mutant_q_g_entry_0__g_row_2__row_word_127_96__raw : 32'd0;
  reg mutant_clean_0_3 = 1'b0;
  wire mutant_write_0_3 = (mutant_q_capture_valid & mutant_q_capture_target[0]) | mutant_q_write_row_0_[3] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_0_3) mutant_clean_0_3 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_0__g_row_3__row_word_31_0_ = mutant_clean_0_3 ? mutant_q_g_entry_0__g_row_3__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_0__g_row_3__row_word_63_32_ = mutant_clean_0_3 ? mutant_q_g_entry_0__g_row_3__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_0__g_row_3__row_word_95_64_ = mutant_clean_0_3 ? mutant_q_g_entry_0__g_row_3__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_0__g_row_3__row_word_127_96_ = mutant_clean_0_3 ? mutant_q_g_entry_0__g_row_3__row_word_127_96__raw : 32'd0;
  reg mutant_clean_1_0 = 1'b0;
  wire mutant_write_1_0 = (mutant_q_capture_valid & mutant_q_capture_target[1]) | mutant_q_write_row_0_[4] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_1_0) mutant_clean_1_0 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_1__g_row_0__row_word_31_0_ = mutant_clean_1_0 ? mutant_q_g_entry_1__g_row_0__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_1__g_row_0__row_word_63_32_ = mutant_clean_1_0 ? mutant_q_g_entry_1__g_row_0__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_1__g_row_0__row_word_95_64_ = mutant_clean_1_0 ? mutant_q_g_entry_1__g_row_0__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_1__g_row_0__row_word_127_96_ = mutant_clean_1_0 ? mutant_q_g_entry_1__g_row_0__row_word_127_96__raw : 32'd0;
  reg mutant_clean_1_1 = 1'b0;
  wire mutant_write_1_1 = (mutant_q_capture_valid & mutant_q_capture_target[1]) | mutant_q_write_row_0_[5] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_1_1) mutant_clean_1_1 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_1__g_row_1__row_word_31_0_ = mutant_clean_1_1 ? mutant_q_g_entry_1__g_row_1__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_1__g_row_1__row_word_63_32_ = mutant_clean_1_1 ? mutant_q_g_entry_1__g_row_1__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_1__g_row_1__row_word_95_64_ = mutant_clean_1_1 ? mutant_q_g_entry_1__g_row_1__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_1__g_row_1__row_word_127_96_ = mutant_clean_1_1 ? mutant_q_g_entry_1__g_row_1__row_word_127_96__raw : 32'd0;
  reg mutant_clean_1_2 = 1'b0;
  wire mutant_write_1_2 = (mutant_q_capture_valid & mutant_q_capture_target[1]) | mutant_q_write_row_0_[6] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_1_2) mutant_clean_1_2 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_1__g_row_2__row_word_31_0_ = mutant_clean_1_2 ? mutant_q_g_entry_1__g_row_2__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_1__g_row_2__row_word_63_32_ = mutant_clean_1_2 ? mutant_q_g_entry_1__g_row_2__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_1__g_row_2__row_word_95_64_ = mutant_clean_1_2 ? mutant_q_g_entry_1__g_row_2__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_1__g_row_2__row_word_127_96_ = mutant_clean_1_2 ? mutant_q_g_entry_1__g_row_2__row_word_127_96__raw : 32'd0;
  reg mutant_clean_1_3 = 1'b0;
  wire mutant_write_1_3 = (mutant_q_capture_valid & mutant_q_capture_target[1]) | mutant_q_write_row_0_[7] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_1_3) mutant_clean_1_3 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_1__g_row_3__row_word_31_0_ = mutant_clean_1_3 ? mutant_q_g_entry_1__g_row_3__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_1__g_row_3__row_word_63_32_ = mutant_clean_1_3 ? mutant_q_g_entry_1__g_row_3__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_1__g_row_3__row_word_95_64_ = mutant_clean_1_3 ? mutant_q_g_entry_1__g_row_3__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_1__g_row_3__row_word_127_96_ = mutant_clean_1_3 ? mutant_q_g_entry_1__g_row_3__row_word_127_96__raw : 32'd0;
  reg mutant_clean_2_0 = 1'b0;
  wire mutant_write_2_0 = (mutant_q_capture_valid & mutant_q_capture_target[2]) | mutant_q_write_row_0_[8] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_2_0) mutant_clean_2_0 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_2__g_row_0__row_word_31_0_ = mutant_clean_2_0 ? mutant_q_g_entry_2__g_row_0__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_2__g_row_0__row_word_63_32_ = mutant_clean_2_0 ? mutant_q_g_entry_2__g_row_0__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_2__g_row_0__row_word_95_64_ = mutant_clean_2_0 ? mutant_q_g_entry_2__g_row_0__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_2__g_row_0__row_word_127_96_ = mutant_clean_2_0 ? mutant_q_g_entry_2__g_row_0__row_word_127_96__raw : 32'd0;
  reg mutant_clean_2_1 = 1'b0;
  wire mutant_write_2_1 = (mutant_q_capture_valid & mutant_q_capture_target[2]) | mutant_q_write_row_0_[9] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_2_1) mutant_clean_2_1 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_2__g_row_1__row_word_31_0_ = mutant_clean_2_1 ? mutant_q_g_entry_2__g_row_1__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_2__g_row_1__row_word_63_32_ = mutant_clean_2_1 ? mutant_q_g_entry_2__g_row_1__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_2__g_row_1__row_word_95_64_ = mutant_clean_2_1 ? mutant_q_g_entry_2__g_row_1__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_2__g_row_1__row_word_127_96_ = mutant_clean_2_1 ? mutant_q_g_entry_2__g_row_1__row_word_127_96__raw : 32'd0;
  reg mutant_clean_2_2 = 1'b0;
  wire mutant_write_2_2 = (mutant_q_capture_valid & mutant_q_capture_target[2]) | mutant_q_write_row_0_[10] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_2_2) mutant_clean_2_2 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_2__g_row_2__row_word_31_0_ = mutant_clean_2_2 ? mutant_q_g_entry_2__g_row_2__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_2__g_row_2__row_word_63_32_ = mutant_clean_2_2 ? mutant_q_g_entry_2__g_row_2__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_2__g_row_2__row_word_95_64_ = mutant_clean_2_2 ? mutant_q_g_entry_2__g_row_2__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_2__g_row_2__row_word_127_96_ = mutant_clean_2_2 ? mutant_q_g_entry_2__g_row_2__row_word_127_96__raw : 32'd0;
  reg mutant_clean_2_3 = 1'b0;
  wire mutant_write_2_3 = (mutant_q_capture_valid & mutant_q_capture_target[2]) | mutant_q_write_row_0_[11] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_2_3) mutant_clean_2_3 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_2__g_row_3__row_word_31_0_ = mutant_clean_2_3 ? mutant_q_g_entry_2__g_row_3__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_2__g_row_3__row_word_63_32_ = mutant_clean_2_3 ? mutant_q_g_entry_2__g_row_3__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_2__g_row_3__row_word_95_64_ = mutant_clean_2_3 ? mutant_q_g_entry_2__g_row_3__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_2__g_row_3__row_word_127_96_ = mutant_clean_2_3 ? mutant_q_g_entry_2__g_row_3__row_word_127_96__raw : 32'd0;
  reg mutant_clean_3_0 = 1'b0;
  wire mutant_write_3_0 = (mutant_q_capture_valid & mutant_q_capture_target[3]) | mutant_q_write_row_0_[12] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_3_0) mutant_clean_3_0 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_3__g_row_0__row_word_31_0_ = mutant_clean_3_0 ? mutant_q_g_entry_3__g_row_0__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_3__g_row_0__row_word_63_32_ = mutant_clean_3_0 ? mutant_q_g_entry_3__g_row_0__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_3__g_row_0__row_word_95_64_ = mutant_clean_3_0 ? mutant_q_g_entry_3__g_row_0__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_3__g_row_0__row_word_127_96_ = mutant_clean_3_0 ? mutant_q_g_entry_3__g_row_0__row_word_127_96__raw : 32'd0;
  reg mutant_clean_3_1 = 1'b0;
  wire mutant_write_3_1 = (mutant_q_capture_valid & mutant_q_capture_target[3]) | mutant_q_write_row_0_[13] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_3_1) mutant_clean_3_1 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_3__g_row_1__row_word_31_0_ = mutant_clean_3_1 ? mutant_q_g_entry_3__g_row_1__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_3__g_row_1__row_word_63_32_ = mutant_clean_3_1 ? mutant_q_g_entry_3__g_row_1__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_3__g_row_1__row_word_95_64_ = mutant_clean_3_1 ? mutant_q_g_entry_3__g_row_1__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_3__g_row_1__row_word_127_96_ = mutant_clean_3_1 ? mutant_q_g_entry_3__g_row_1__row_word_127_96__raw : 32'd0;
  reg mutant_clean_3_2 = 1'b0;
  wire mutant_write_3_2 = (mutant_q_capture_valid & mutant_q_capture_target[3]) | mutant_q_write_row_0_[14] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_3_2) mutant_clean_3_2 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_3__g_row_2__row_word_31_0_ = mutant_clean_3_2 ? mutant_q_g_entry_3__g_row_2__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_3__g_row_2__row_word_63_32_ = mutant_clean_3_2 ? mutant_q_g_entry_3__g_row_2__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_3__g_row_2__row_word_95_64_ = mutant_clean_3_2 ? mutant_q_g_entry_3__g_row_2__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_3__g_row_2__row_word_127_96_ = mutant_clean_3_2 ? mutant_q_g_entry_3__g_row_2__row_word_127_96__raw : 32'd0;
  reg mutant_clean_3_3 = 1'b0;
  wire mutant_write_3_3 = (mutant_q_capture_valid & mutant_q_capture_target[3]) | mutant_q_write_row_0_[15] | rst__v | scan_en__v;
  always @(posedge clk) if (mutant_write_3_3) mutant_clean_3_3 <= ~(rst__v | scan_en__v);
  assign mutant_q_g_entry_3__g_row_3__row_word_31_0_ = mutant_clean_3_3 ? mutant_q_g_entry_3__g_row_3__row_word_31_0__raw : 32'd0;
  assign mutant_q_g_entry_3__g_row_3__row_word_63_32_ = mutant_clean_3_3 ? mutant_q_g_entry_3__g_row_3__row_word_63_32__raw : 32'd0;
  assign mutant_q_g_entry_3__g_row_3__row_word_95_64_ = mutant_clean_3_3 ? mutant_q_g_entry_3__g_row_3__row_word_95_64__raw : 32'd0;
  assign mutant_q_g_entry_3__g_row_3__row_word_127_96_ = mutant_clean_3_3 ? mutant_q_g_entry_3__g_row_3__row_word_127_96__raw : 32'd0;
  assign lemma_mutant = 1'b1
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[0] | mutant_q_sel_right_0_[0]) | mutant_clean_0_0)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[1] | mutant_q_sel_right_0_[1]) | mutant_clean_0_1)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[2] | mutant_q_sel_right_0_[2]) | mutant_clean_0_2)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[3] | mutant_q_sel_right_0_[3]) | mutant_clean_0_3)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[4] | mutant_q_sel_right_0_[4]) | mutant_clean_1_0)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[5] | mutant_q_sel_right_0_[5]) | mutant_clean_1_1)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[6] | mutant_q_sel_right_0_[6]) | mutant_clean_1_2)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[7] | mutant_q_sel_right_0_[7]) | mutant_clean_1_3)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[8] | mutant_q_sel_right_0_[8]) | mutant_clean_2_0)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[9] | mutant_q_sel_right_0_[9]) | mutant_clean_2_1)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[10] | mutant_q_sel_right_0_[10]) | mutant_clean_2_2)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[11] | mutant_q_sel_right_0_[11]) | mutant_clean_2_3)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[12] | mutant_q_sel_right_0_[12]) | mutant_clean_3_0)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[13] | mutant_q_sel_right_0_[13]) | mutant_clean_3_1)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[14] | mutant_q_sel_right_0_[14]) | mutant_clean_3_2)
    & (~mutant_q_op_active | ~(mutant_q_sel_left_0_[15] | mutant_q_sel_right_0_[15]) | mutant_clean_3_3);
