// Slice reduction and result port

module naxos_reducer (
  input  logic              clk,
  input  logic              rst_port,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        job_slices_m1,
  input  logic [7:0]        job_groups_m1,
  input  logic              reduce_start,
  input  logic [7:0]        reduce_group,
  output logic              rd_req,
  output logic [7:0]        rd_addr,
  input  logic              rd_grant,
  input  logic [3:0][127:0] rd_data,
  output logic              retire,
  output logic              r_valid,
  input  logic              r_ready,
  output logic [127:0]      r_data,
  output logic              job_done
);

  // Back-to-back dependent operations take the adder output directly, which needs a latency of exactly four.
  localparam int ADD_STAGES = 4;

  localparam logic [1:0] OP_PAIR  = 2'd0;
  localparam logic [1:0] OP_LAST  = 2'd1;
  localparam logic [1:0] OP_MERGE = 2'd2;
  localparam logic [1:0] OP_COPY  = 2'd3;

  // Index of the leaf register in read and operand masks
  localparam int LEAF = 4;

  // Hold a complete group until it is planned
  logic       pend_valid;
  logic [7:0] pend_group;

  // Track the program after the last planned operation
  logic       plan_active;
  logic [4:0] plan_leaf;
  logic [2:0] plan_depth;
  logic [1:0] plan_merges;
  logic [7:0] plan_group;

  // Hold the next operation
  logic       next_valid;
  logic [1:0] next_kind;
  logic       next_need_push;
  logic       next_need_leaf;
  logic       next_need_copy;
  logic [3:0] next_push_slice;
  logic [1:0] next_push_entry;
  logic [3:0] next_leaf_slice;
  logic [1:0] next_left;
  logic       next_right_leaf;
  logic [1:0] next_right;
  logic [1:0] next_dst;
  logic       next_final;
  logic       next_last_read;
  logic [7:0] next_group;

  // Hold the operation being issued, one row per cycle
  logic       op_active;
  logic [1:0] op_row;
  logic [4:0] op_reads;
  logic [1:0] op_dst;
  logic       op_final;
  logic [3:0] sel_left [4];
  logic [3:0] sel_right [5];
  logic       bypass_left;
  logic       bypass_right;

  // Track the output buffer
  logic       out_claimed;
  logic       out_last_group;
  logic [2:0] out_count;

  // Track the read request
  logic       rd_last;
  logic [5:0] rd_target;
  logic       capture_valid;
  logic [5:0] capture_target;

  // Plan from the current program or from a new group
  logic [4:0] eff_leaf;
  logic [2:0] eff_depth;
  logic [1:0] eff_merges;
  logic [7:0] eff_group;
  logic       eff_valid;

  assign eff_valid = plan_active | pend_valid;
  assign eff_leaf = plan_active ? plan_leaf : 5'd0;
  assign eff_depth = plan_active ? plan_depth : 3'd0;
  assign eff_merges = plan_active ? plan_merges : 2'd0;
  assign eff_group = plan_active ? plan_group : pend_group;

  // Choose the operation
  // Leaves are taken in slice order. A pair of leaves is added as soon as both are read, and equal-sized
  // subtrees merge at once, which evaluates the fixed pairwise tree with at most four live nodes.
  logic [4:0] slices;
  logic       plan_merge;
  logic       plan_pair;
  logic       plan_last;
  logic       plan_copy;
  logic       pair_ends;
  logic [1:0] pair_half;
  logic [1:0] pair_merges;

  assign slices = {1'b0, job_slices_m1} + 5'd1;
  assign plan_merge = eff_valid & (eff_merges != 2'd0);
  assign plan_pair = eff_valid & ~plan_merge & (eff_leaf < {1'b0, job_slices_m1});
  assign plan_last = eff_valid & ~plan_merge & (eff_leaf == {1'b0, job_slices_m1}) & (job_slices_m1 != 4'd0);
  assign plan_copy = eff_valid & ~plan_merge & (eff_leaf == 5'd0) & (job_slices_m1 == 4'd0);
  assign pair_ends = (eff_leaf + 5'd1 == {1'b0, job_slices_m1});
  assign pair_half = eff_leaf[2:1] + 2'd1;
  assign pair_merges = pair_half[0] ? 2'd0 : (pair_half[1] ? 2'd1 : 2'd2);

  logic       plan_valid;
  logic [1:0] plan_kind;
  logic       plan_need_push;
  logic       plan_need_leaf;
  logic [3:0] plan_leaf_slice;
  logic [1:0] plan_left;
  logic       plan_right_leaf;
  logic [1:0] plan_right;
  logic [1:0] plan_dst;
  logic       plan_final;
  logic       plan_last_read;
  logic [4:0] plan_leaf_next;
  logic [2:0] plan_depth_next;
  logic [1:0] plan_merges_next;

  always_comb begin
    plan_valid = plan_merge | plan_pair | plan_last | plan_copy;
    plan_kind = OP_MERGE;
    plan_need_push = 1'b0;
    plan_need_leaf = 1'b0;
    plan_leaf_slice = eff_leaf[3:0];
    plan_left = 2'(eff_depth - 3'd2);
    plan_right_leaf = 1'b0;
    plan_right = 2'(eff_depth - 3'd1);
    plan_dst = 2'(eff_depth - 3'd2);
    plan_final = (eff_leaf == slices) & (eff_merges == 2'd1);
    plan_last_read = 1'b0;
    plan_leaf_next = eff_leaf;
    plan_depth_next = eff_depth - 3'd1;
    plan_merges_next = eff_merges - 2'd1;
    if (plan_pair) begin
      plan_kind = OP_PAIR;
      plan_need_push = 1'b1;
      plan_need_leaf = 1'b1;
      plan_leaf_slice = eff_leaf[3:0] + 4'd1;
      plan_left = eff_depth[1:0];
      plan_right_leaf = 1'b1;
      plan_dst = eff_depth[1:0];
      plan_final = pair_ends & (eff_depth == 3'd0);
      plan_last_read = pair_ends;
      plan_leaf_next = eff_leaf + 5'd2;
      plan_depth_next = eff_depth + 3'd1;
      plan_merges_next = pair_ends ? eff_depth[1:0] : pair_merges;
    end else if (plan_last) begin
      plan_kind = OP_LAST;
      plan_need_leaf = 1'b1;
      plan_left = 2'(eff_depth - 3'd1);
      plan_right_leaf = 1'b1;
      plan_dst = 2'(eff_depth - 3'd1);
      plan_final = (eff_depth == 3'd1);
      plan_last_read = 1'b1;
      plan_leaf_next = slices;
      plan_depth_next = eff_depth;
      plan_merges_next = 2'(eff_depth - 3'd1);
    end else if (plan_copy) begin
      plan_kind = OP_COPY;
      plan_final = 1'b1;
      plan_last_read = 1'b1;
      plan_leaf_next = slices;
      plan_depth_next = '0;
      plan_merges_next = '0;
    end
  end

  // Decide the next read
  // A read into a register that the current operation still reads waits until that operation has issued row 0,
  // so the capture lands after its last use.
  logic       request_free;
  logic       push_blocked;
  logic       leaf_blocked;
  logic       read_push;
  logic       read_leaf;
  logic       read_copy;
  logic       read_issue;

  assign request_free = ~rd_req | rd_grant;
  assign push_blocked = op_active & (op_row == 2'd0) & op_reads[{1'b0, next_push_entry}];
  assign leaf_blocked = op_active & (op_row == 2'd0) & op_reads[LEAF];
  assign read_push = next_valid & next_need_push & ~push_blocked;
  assign read_leaf = next_valid & next_need_leaf & ~leaf_blocked & ~read_push;
  assign read_copy = next_valid & next_need_copy & ~out_claimed;
  assign read_issue = request_free & (read_push | read_leaf | read_copy);

  // Decide the next operation
  logic op_free;
  logic op_start;
  logic next_taken;
  logic back_to_back;

  assign op_free = ~op_active | (op_row == 2'd3);
  assign op_start = next_valid & (next_kind != OP_COPY) & ~next_need_push & ~next_need_leaf & ~rd_req & op_free
                  & (~next_final | ~out_claimed);
  assign next_taken = op_start | (read_issue & read_copy);
  assign back_to_back = op_active & (op_row == 2'd3) & ~op_final;

  // Update the plan
  logic plan_load;

  assign plan_load = ~next_valid | next_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid  <= 1'b0;
      pend_group  <= '0;
      plan_active <= 1'b0;
      plan_leaf   <= '0;
      plan_depth  <= '0;
      plan_merges <= '0;
      plan_group  <= '0;
    end else begin
      if (plan_load & ~plan_active) begin
        pend_valid <= 1'b0;
      end
      if (reduce_start) begin
        pend_valid <= 1'b1;
        pend_group <= reduce_group;
      end
      if (plan_load & plan_valid) begin
        plan_active <= ~plan_final;
        plan_leaf   <= plan_leaf_next;
        plan_depth  <= plan_depth_next;
        plan_merges <= plan_merges_next;
        plan_group  <= eff_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid      <= 1'b0;
      next_kind       <= OP_MERGE;
      next_need_push  <= 1'b0;
      next_need_leaf  <= 1'b0;
      next_need_copy  <= 1'b0;
      next_push_slice <= '0;
      next_push_entry <= '0;
      next_leaf_slice <= '0;
      next_left       <= '0;
      next_right_leaf <= 1'b0;
      next_right      <= '0;
      next_dst        <= '0;
      next_final      <= 1'b0;
      next_last_read  <= 1'b0;
      next_group      <= '0;
    end else if (plan_load) begin
      next_valid      <= plan_valid;
      next_kind       <= plan_kind;
      next_need_push  <= plan_valid & plan_need_push;
      next_need_leaf  <= plan_valid & plan_need_leaf;
      next_need_copy  <= plan_valid & (plan_kind == OP_COPY);
      next_push_slice <= eff_leaf[3:0];
      next_push_entry <= eff_depth[1:0];
      next_leaf_slice <= plan_leaf_slice;
      next_left       <= plan_left;
      next_right_leaf <= plan_right_leaf;
      next_right      <= plan_right;
      next_dst        <= plan_dst;
      next_final      <= plan_final;
      next_last_read  <= plan_last_read;
      next_group      <= eff_group;
    end else if (read_issue) begin
      if (read_push) begin
        next_need_push <= 1'b0;
      end
      if (read_leaf) begin
        next_need_leaf <= 1'b0;
      end
      if (read_copy) begin
        next_need_copy <= 1'b0;
      end
    end
  end

  // Present the read
  // The last read of a group retires it, whichever of the two reads of a pair is granted last.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req         <= 1'b0;
      rd_addr        <= '0;
      rd_last        <= 1'b0;
      rd_target      <= '0;
      capture_valid  <= 1'b0;
      capture_target <= '0;
      retire         <= 1'b0;
    end else begin
      capture_valid  <= rd_req & rd_grant;
      capture_target <= rd_target;
      retire         <= rd_req & rd_grant & rd_last;
      if (read_issue) begin
        rd_req    <= 1'b1;
        rd_addr   <= {next_group[3:0], read_push ? next_push_slice : next_leaf_slice};
        rd_target <= '0;
        if (read_push) begin
          rd_target[{1'b0, next_push_entry}] <= 1'b1;
          rd_last                    <= next_last_read & ~next_need_leaf;
        end else if (read_leaf) begin
          rd_target[LEAF] <= 1'b1;
          rd_last         <= next_last_read & ~next_need_push;
        end else begin
          rd_target[5] <= 1'b1;
          rd_last      <= 1'b1;
        end
      end else if (rd_grant) begin
        rd_req <= 1'b0;
      end
    end
  end

  // Issue the operation row by row
  logic [4:0] start_reads;
  logic       start_bypass_left;
  logic       start_bypass_right;

  assign start_bypass_left = back_to_back & (op_dst == next_left);
  assign start_bypass_right = back_to_back & ~next_right_leaf & (op_dst == next_right);

  always_comb begin
    start_reads = '0;
    start_reads[{1'b0, next_left}] = 1'b1;
    if (next_right_leaf) begin
      start_reads[LEAF] = 1'b1;
    end else begin
      start_reads[{1'b0, next_right}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_active    <= 1'b0;
      op_row       <= '0;
      op_reads     <= '0;
      op_dst       <= '0;
      op_final     <= 1'b0;
      bypass_left  <= 1'b0;
      bypass_right <= 1'b0;
      for (int e = 0; e < 4; e++) begin
        sel_left[e] <= '0;
      end
      for (int e = 0; e < 5; e++) begin
        sel_right[e] <= '0;
      end
    end else if (op_start) begin
      op_active    <= 1'b1;
      op_row       <= '0;
      op_reads     <= start_reads;
      op_dst       <= next_dst;
      op_final     <= next_final;
      bypass_left  <= start_bypass_left;
      bypass_right <= start_bypass_right;
      for (int e = 0; e < 4; e++) begin
        sel_left[e]  <= {3'd0, (next_left == 2'(e)) & ~start_bypass_left};
        sel_right[e] <= {3'd0, ~next_right_leaf & (next_right == 2'(e)) & ~start_bypass_right};
      end
      sel_right[LEAF] <= {3'd0, next_right_leaf};
    end else begin
      op_active <= op_active & (op_row != 2'd3);
      op_row    <= op_row + 2'd1;
      if (op_row == 2'd3) begin
        bypass_left  <= 1'b0;
        bypass_right <= 1'b0;
      end
      for (int e = 0; e < 4; e++) begin
        sel_left[e] <= {sel_left[e][2:0], 1'b0};
      end
      for (int e = 0; e < 5; e++) begin
        sel_right[e] <= {sel_right[e][2:0], 1'b0};
      end
    end
  end

  // Track rows through the adders
  logic [ADD_STAGES-2:0] tag_valid;
  logic [1:0]            tag_row [ADD_STAGES-1];
  logic [2:0]            tag_dst [ADD_STAGES-1];
  logic [3:0]            write_row [4];
  logic [3:0]            write_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      for (int k = 0; k < ADD_STAGES - 1; k++) begin
        tag_row[k] <= '0;
        tag_dst[k] <= '0;
      end
      for (int e = 0; e < 4; e++) begin
        write_row[e] <= '0;
      end
      write_out <= '0;
    end else begin
      tag_valid[0] <= op_active;
      tag_row[0]   <= op_row;
      tag_dst[0]   <= op_final ? 3'd4 : {1'b0, op_dst};
      for (int k = 1; k < ADD_STAGES - 1; k++) begin
        tag_valid[k] <= tag_valid[k-1];
        tag_row[k]   <= tag_row[k-1];
        tag_dst[k]   <= tag_dst[k-1];
      end
      for (int e = 0; e < 4; e++) begin
        for (int r = 0; r < 4; r++) begin
          write_row[e][r] <= tag_valid[ADD_STAGES-2] & (tag_dst[ADD_STAGES-2] == 3'(e))
                           & (tag_row[ADD_STAGES-2] == 2'(r));
        end
      end
      for (int r = 0; r < 4; r++) begin
        write_out[r] <= tag_valid[ADD_STAGES-2] & (tag_dst[ADD_STAGES-2] == 3'd4) & (tag_row[ADD_STAGES-2] == 2'(r));
      end
    end
  end

  // Select operands
  logic [3:0][127:0] stack [4];
  logic [3:0][127:0] leaf;
  logic [3:0][31:0]  sum;
  logic [3:0][31:0]  left_operand;
  logic [3:0][31:0]  right_operand;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      left_operand[m] = bypass_left ? sum[m] : 32'd0;
      right_operand[m] = bypass_right ? sum[m] : 32'd0;
      for (int r = 0; r < 4; r++) begin
        right_operand[m] = right_operand[m] | ({32{sel_right[LEAF][r]}} & leaf[m][32*r +: 32]);
        for (int e = 0; e < 4; e++) begin
          left_operand[m] = left_operand[m] | ({32{sel_left[e][r]}} & stack[e][m][32*r +: 32]);
          right_operand[m] = right_operand[m] | ({32{sel_right[e][r]}} & stack[e][m][32*r +: 32]);
        end
      end
    end
  end

  // Instantiate one adder per merge macro
  for (genvar m = 0; m < 4; m++) begin : g_add
    naxos_fp32_add #(
      .STAGES (ADD_STAGES)
    ) u_add (
      .clk (clk),
      .a   (left_operand[m]),
      .b   (right_operand[m]),
      .sum (sum[m])
    );
  end

  // Capture the leaf register
  logic leaf_clk;

  naxos_clock_gate u_leaf_gate (
    .clk_in      (clk),
    .enable      ((capture_valid & capture_target[LEAF]) | rst),
    .test_enable (scan_en),
    .clk_out     (leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    leaf <= rd_data;
  end

  // Write the stack registers, gated per row
  // A leaf capture and a late result can meet in one entry. The result is then dead, so the capture wins.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic capture_entry;

    assign capture_entry = capture_valid & capture_target[e];

    for (genvar r = 0; r < 4; r++) begin : g_row
      logic row_clk;

      naxos_clock_gate u_row_gate (
        .clk_in      (clk),
        .enable      (capture_entry | write_row[e][r] | rst),
        .test_enable (scan_en),
        .clk_out     (row_clk)
      );

      logic [3:0][31:0] row_word;

      always_ff @(posedge row_clk) begin
        for (int m = 0; m < 4; m++) begin
          row_word[m] <= capture_entry ? rd_data[m][32*r +: 32] : sum[m];
        end
      end

      for (genvar m = 0; m < 4; m++) begin : g_macro
        assign stack[e][m][32*r +: 32] = row_word[m];
      end
    end
  end

  // Load and drain the output buffer
  // Beat 0 is the port register. Macro m gives beat m, so the four adders fill the buffer in four cycles.
  logic [127:0] out_beat [4];
  logic         out_transfer;
  logic         out_copy;
  logic         out_loaded;

  assign out_transfer = r_valid & r_ready;
  assign out_copy = capture_valid & capture_target[5];
  assign out_loaded = out_copy | write_out[3];
  assign r_data = out_beat[0];

  always_ff @(posedge clk) begin
    if (out_copy) begin
      for (int k = 0; k < 4; k++) begin
        out_beat[k] <= rd_data[k];
      end
    end else if (out_transfer) begin
      for (int k = 0; k < 3; k++) begin
        out_beat[k] <= out_beat[k+1];
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int r = 0; r < 4; r++) begin
          if (write_out[r]) begin
            out_beat[k][32*r +: 32] <= sum[k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      r_valid <= 1'b0;
    end else if (out_loaded) begin
      r_valid <= 1'b1;
    end else if (out_transfer & (out_count == 3'd1)) begin
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count      <= '0;
      out_claimed    <= 1'b0;
      out_last_group <= 1'b0;
      job_done       <= 1'b0;
    end else begin
      job_done <= out_transfer & (out_count == 3'd1) & out_last_group;
      if (out_loaded) begin
        out_count <= 3'd4;
      end else if (out_transfer) begin
        out_count <= out_count - 3'd1;
      end
      if ((op_start & next_final) | (read_issue & read_copy)) begin
        out_claimed    <= 1'b1;
        out_last_group <= (next_group == job_groups_m1);
      end else if (out_transfer & (out_count == 3'd1)) begin
        out_claimed <= 1'b0;
      end
    end
  end

  // Check invariants
  // Arm the checks after two successive cycles of reset. A simulation from a random state runs before the
  // reset acts, and the synchronizer can start with a one-cycle pulse that resets only part of the logic.
  logic reset_delayed = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_delayed <= rst;
    reset_seen <= reset_seen | (reset_delayed & rst);
    if (reset_seen && !rst) begin
      assert (!(reduce_start & (pend_valid | (plan_active & (plan_group == reduce_group)))))
        else $error("group handed to the reducer twice");
      assert (!(plan_load & plan_valid & ~plan_merge & ~plan_pair & ~plan_last & ~plan_copy))
        else $error("planned operation without a kind");
      assert (!(plan_load & plan_valid & (plan_depth_next > 3'd4)))
        else $error("tree needs more than four live nodes");
      assert (!(out_loaded & out_transfer))
        else $error("output buffer loaded while it drains");
      assert (!((|write_out) & ~out_claimed))
        else $error("result written to an unclaimed output buffer");
      assert (!(out_copy & (|write_out)))
        else $error("copy and result meet in the output buffer");
      assert (!(r_valid & (out_count == 3'd0)))
        else $error("result valid with an empty buffer");
      assert (!(op_start & (next_kind == OP_COPY)))
        else $error("copy issued as an adder operation");
    end
  end

endmodule
