  // Check the job, scoreboard and reducer state that keeps the slice count steady
  // The clauses hold together by induction, so they are proved together with the slice count lemma.

  // Name the registers
  wire core_reset = ~gold_q_rst_core_n;
  wire port_reset = ~gold_q_u_core_rst_sync_n;
  wire busy = gold_q_job_busy;
  wire [7:0] head = gold_q_head;
  wire [7:0] last_group = gold_q_job_groups_m1;
  wire [4:0] slices = {1'b0, gold_q_job_slices_m1} + 5'd1;
  wire all_retired = gold_q_all_retired;
  wire issued = gold_q_u_scoreboard_issued;
  wire handing = gold_q_reduce_start;
  wire retiring = gold_q_retire;
  wire pending = gold_q_u_reducer_pend_valid;
  wire planning = gold_q_u_reducer_plan_active;
  wire [7:0] plan_group = gold_q_u_reducer_plan_group;
  wire next_held = gold_q_u_reducer_next_valid;
  wire [7:0] next_group = gold_q_u_reducer_next_group;
  wire [1:0] next_kind = gold_q_u_reducer_next_kind;
  wire next_final = gold_q_u_reducer_next_final;
  wire next_last_read = gold_q_u_reducer_next_last_read;
  wire next_push = gold_q_u_reducer_next_need_push;
  wire next_leaf = gold_q_u_reducer_next_need_leaf;
  wire next_copy = gold_q_u_reducer_next_need_copy;
  wire reading = gold_q_merge_rd_req;
  wire read_last = gold_q_u_reducer_rd_last;
  wire [5:0] read_target = gold_q_u_reducer_rd_target;
  wire capture = gold_q_u_reducer_capture_valid;
  wire [5:0] capture_target = gold_q_u_reducer_capture_target;
  wire operation = gold_q_u_reducer_op_active;
  wire [2:0] tag_valid = gold_q_u_reducer_tag_valid;
  wire [3:0] write_out = gold_q_u_reducer_write_out;
  wire [2:0] out_count = gold_q_u_reducer_out_count;
  wire claimed = gold_q_u_reducer_out_claimed;
  wire last_out = gold_q_u_reducer_out_last_group;

  // Follow the reset input
  reg reset_input_last = 1'b0;
  reg reset_input_before = 1'b0;
  always @(posedge clk) begin
    reset_input_last <= rst_n__v;
    reset_input_before <= reset_input_last;
  end

  // Collect the reads and output loads in flight
  // Stage k of the adder tags is word k of the flattened tag arrays (3 bits of tag_dst, 2 bits of tag_row).
  wire next_reads = next_held & (next_push | next_leaf | next_copy);
  wire plan_reads = planning & (gold_q_u_reducer_plan_leaf < slices);
  wire copy_read = reading & read_target[5];
  wire copy_capture = capture & capture_target[5];
  wire [11:0] tag_dst = gold_q_u_reducer_tag_dst_0_;
  wire [7:0] tag_row = gold_q_u_reducer_tag_row_0_;
  wire final_0 = operation & gold_q_u_reducer_op_final;
  wire final_1 = tag_valid[0] & (tag_dst[2:0] == 3'd4);
  wire final_2 = tag_valid[1] & (tag_dst[5:3] == 3'd4);
  wire final_3 = tag_valid[2] & (tag_dst[8:6] == 3'd4);
  wire final_4 = |write_out;
  wire [1:0] row_0 = gold_q_u_reducer_op_row;
  wire [1:0] row_1 = tag_row[1:0];
  wire [1:0] row_2 = tag_row[3:2];
  wire [1:0] row_3 = tag_row[5:4];
  wire [1:0] row_4 = write_out[3] ? 2'd3 : write_out[2] ? 2'd2 : write_out[1] ? 2'd1 : 2'd0;
  wire final_rows = final_0 | final_1 | final_2 | final_3 | final_4;
  wire load_coming = copy_read | copy_capture | final_rows;
  wire reducer_idle = ~pending & ~planning & ~next_held & ~reading & ~capture & ~retiring & ~handing & all_retired & ~issued;
  wire head_untouched = ~reading & ~retiring & ~capture & ~next_reads & ~plan_reads;

  // Keep resets at least two cycles long through the synchronizer
  wire reset_chain = (gold_q_u_core_rst_meta_n == reset_input_last) & (gold_q_u_core_rst_sync_n == reset_input_before)
                   & ~(gold_q_rst_core_n & ~gold_q_u_core_rst_sync_n & gold_q_u_core_rst_meta_n);
  wire reset_tail = ~(core_reset & ~port_reset)
                  | (reducer_idle & ~busy & ~gold_q_job_start & ~gold_q_job_done & (out_count == 3'd0) & ~claimed
                     & ~operation & (tag_valid == 3'd0) & (write_out == 4'd0));

  // End a job only with the reducer idle
  wire job_end = (~gold_q_job_start | (busy & reducer_idle & (out_count == 3'd0) & ~claimed & ~load_coming & ~gold_q_job_done))
               & (busy | (reducer_idle & (out_count == 3'd0) & ~claimed & ~load_coming & ~gold_q_job_done))
               & (~gold_q_job_done | (reducer_idle & (out_count == 3'd0) & ~claimed & ~load_coming))
               & (~(last_out & (out_count != 3'd0)) | reducer_idle)
               & (~(last_out & claimed & (out_count == 3'd0))
                  | (~pending & ~planning & ~next_held & ~handing
                     & (all_retired ? (~reading & ~capture & ~retiring & ~issued)
                                    : (issued & gold_q_u_scoreboard_head_is_last
                                       & ((copy_read & read_last & ~retiring) | (retiring & ~reading))))));

  // Load the output buffer once per claim
  wire out_buffer = (out_count <= 3'd4) & (~gold_q_r_valid | (out_count != 3'd0))
                  & ((out_count == 3'd0) | (claimed & ~load_coming))
                  & (claimed | ~load_coming)
                  & ~(copy_read & copy_capture) & ~((copy_read | copy_capture) & final_rows)
                  & ((write_out & (write_out - 4'd1)) == 4'd0)
                  & (~(copy_read | copy_capture) | (~planning & ~next_held & ~pending & (copy_capture | read_last)));

  // Carry the rows of the final operation in order
  wire final_order = (~final_0 | (row_0 == 2'd0) | (final_1 & (row_1 == row_0 - 2'd1)))
                   & (~final_1 | (row_1 == 2'd3) | (final_0 & (row_0 == row_1 + 2'd1)))
                   & (~final_1 | (row_1 == 2'd0) | (final_2 & (row_2 == row_1 - 2'd1)))
                   & (~final_2 | (row_2 == 2'd3) | (final_1 & (row_1 == row_2 + 2'd1)))
                   & (~final_2 | (row_2 == 2'd0) | (final_3 & (row_3 == row_2 - 2'd1)))
                   & (~final_3 | (row_3 == 2'd3) | (final_2 & (row_2 == row_3 + 2'd1)))
                   & (~final_3 | (row_3 == 2'd0) | (final_4 & (row_4 == row_3 - 2'd1)))
                   & (~final_4 | (row_4 == 2'd3) | (final_3 & (row_3 == row_4 + 2'd1)))
                   & ~(final_0 & (row_0 == 2'd0) & final_1) & ~(final_1 & (row_1 == 2'd0) & final_2)
                   & ~(final_2 & (row_2 == 2'd0) & final_3) & ~(final_3 & (row_3 == 2'd0) & final_4)
                   & (~(final_0 & final_2) | ({1'b0, row_2} + 3'd2 == {1'b0, row_0}))
                   & (~(final_0 & final_3) | ({1'b0, row_3} + 3'd3 == {1'b0, row_0}))
                   & (~(final_0 & final_4) | ({1'b0, row_4} + 3'd4 == {1'b0, row_0}))
                   & (~(final_1 & final_3) | ({1'b0, row_3} + 3'd2 == {1'b0, row_1}))
                   & (~(final_1 & final_4) | ({1'b0, row_4} + 3'd3 == {1'b0, row_1}))
                   & (~(final_2 & final_4) | ({1'b0, row_4} + 3'd2 == {1'b0, row_2}));

  // Hand off, plan, read and retire the head group in order
  // The group before head may still finish its merges. The compares take 9 bits, so that group 255 never
  // counts as the one before group 0.
  wire scoreboard = (all_retired | ((head <= last_group) & (gold_q_u_scoreboard_head_is_last == (head == last_group))
                                    & (gold_q_u_scoreboard_head_next == head + 8'd1)))
                  & (~all_retired | (~issued & ~handing));
  wire handoff = (~pending | (issued & ~all_retired & (gold_q_u_reducer_pend_group == head) & ~handing & head_untouched))
               & (~handing | (issued & ~all_retired & ~pending & head_untouched & ~(next_held & (next_group == head))
                              & ~(planning & (plan_group == head))));
  wire groups = (~next_held | (all_retired ? ((next_group == last_group) & ~next_reads)
                                      : (((next_group == head) & issued)
                                         | (({1'b0, next_group} + 9'd1 == {1'b0, head}) & ~next_reads & ~reading
                                            & ~retiring & ~capture))))
              & (~planning | (all_retired ? ((plan_group == last_group) & ~plan_reads)
                                          : (((plan_group == head) & issued)
                                             | (({1'b0, plan_group} + 9'd1 == {1'b0, head}) & ~plan_reads & ~reading
                                                & ~retiring & ~capture))))
              & (~(next_held & planning) | (next_group == plan_group))
              & (~(next_held & next_final) | ~planning);
  wire reads = (~retiring | (issued & ~all_retired & ~pending & ~handing & ~next_reads & ~plan_reads & ~reading))
             & (~reading | (issued & ~all_retired & ~pending & ~handing & ~(read_last & (retiring | next_reads | plan_reads))))
             & (~(reading & ~read_target[5])
                | (next_held & (next_group == head) & (~read_last | (next_last_read & ~next_reads))))
             & (~(next_held & next_last_read & ~next_reads & (next_group == head) & issued & ~all_retired)
                | (reading & read_last) | retiring)
             & (~(next_held & ~next_last_read & (next_group == head) & issued & ~all_retired) | plan_reads)
             & (~(planning & ~plan_reads & (plan_group == head) & issued & ~all_retired)
                | (next_held & (next_reads | next_last_read)) | (reading & read_last) | retiring);
  wire next_flags = ~next_held | ((~next_copy | ((next_kind == 2'd3) & ~next_push & ~next_leaf & next_final & next_last_read))
                             & (~(next_push | next_leaf) | (next_kind == 2'd0) | (next_kind == 2'd1))
                             & ((next_kind != 2'd3) | next_final)
                             & (~(next_reads & next_last_read) | ~plan_reads));

  assign lemma_ok = (frame < 4'd4)
                  | (reset_chain & reset_tail & job_end & out_buffer & final_order & scoreboard & handoff & groups & reads
                     & next_flags);
