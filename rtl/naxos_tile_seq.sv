// Tile sequencer

module naxos_tile_seq #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   job_busy,
  input  logic [3:0]             job_slices_m1,
  input  logic [7:0]             job_groups_m1,
  input  logic                   vector_loaded,
  input  logic [1:0]             bank_full,
  input  logic [1:0]             bank_fill_done,
  input  logic [1:0][7:0]        bank_group,
  input  logic [1:0][3:0]        bank_slice,
  input  logic                   bank_order,
  input  logic [7:0]             head,
  output logic [3:0]             query_slot,
  output logic [3:0]             query_slice,
  input  logic                   query_admitted,
  output logic                   admit_valid,
  output logic [3:0]             admit_slot,
  output logic [3:0]             admit_slice,
  output logic [1:0]             bank_release,
  output logic                   tile_dropped,
  output logic                   err_repeat,
  output logic                   err_stale,
  output logic [1:0]             rd_en,
  output logic [5:0]             rd_addr,
  input  logic [255:0]           bank0_rdata,
  input  logic [255:0]           bank1_rdata,
  input  logic [15:0]            bank0_scale,
  input  logic [15:0]            bank1_scale,
  output logic                   act_rd_en,
  output logic [5:0]             act_rd_addr,
  output logic [6:0]             act_scale_idx,
  input  logic [511:0]           act_rd_data,
  input  logic [15:0]            act_scale_pair,
  output logic                   active,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][63:0] lane_w,
  output logic [LANES-1:0][127:0] lane_a,
  output logic                   op_valid,
  output logic [1:0]             op_phase,
  output logic [3:0]             op_row,
  output logic [1:0]             op_quarter,
  output logic [7:0]             op_group,
  output logic [3:0]             op_slice,
  output logic [15:0]            op_wscale,
  output logic [15:0]            op_ascale
);

  // Three lanes take 86 cycles per tile, with the reads two steps ahead of the group stream
  localparam int PERIOD = 86;
  localparam int LAST_READ = 81;
  localparam int PREFIX = LAST_READ + 1;

  if (LANES != 3 && LANES != 4) begin : g_bad_lanes
    $error("naxos_tile_seq supports LANES 3 and 4");
  end

  logic [1:0] full_view;

  assign full_view = bank_full | bank_fill_done;

  // Candidate bank and its snapshot
  logic       candidate;
  logic       candidate_next;
  logic       query_bank;
  logic [7:0] query_group;
  logic       query_fresh;
  logic       snap_bank;
  logic       snap_valid;
  logic       snap_stale;
  logic       snap_repeat;
  logic       snap_wait;
  logic [8:0] head_distance;

  // Read side
  logic       read_busy;
  logic       read_busy_next;
  logic       read_bank;
  logic       read_bank_next;
  logic [5:0] read_step;
  logic [5:0] read_step_next;
  logic [7:0] read_group;
  logic [3:0] read_slice;
  logic [3:0] read_slice_next;
  logic       read_issue;
  logic       last_read;
  logic       read_last;
  logic       slot_next;
  logic       issue_next;

  // Decide at the last read, or whenever the read side is idle
  // The window is tested before the admitted bit, because beyond the window the slot still belongs to the group
  // sixteen below.
  logic decide_point;
  logic candidate_ready;
  logic drop_stale;
  logic drop_repeat;
  logic start;
  logic decision;

  assign read_issue = |rd_en;
  assign last_read = read_last;

  assign candidate_ready = decide_point & job_busy & vector_loaded & full_view[candidate] & snap_valid
                         & (snap_bank == candidate);
  assign drop_stale = candidate_ready & snap_stale;
  assign drop_repeat = candidate_ready & ~snap_stale & ~snap_wait & snap_repeat;
  assign start = candidate_ready & ~snap_stale & ~snap_wait & ~snap_repeat;
  assign decision = drop_stale | drop_repeat | start;

  // Step the read side
  assign read_busy_next = start | (read_busy & ~last_read);
  assign read_bank_next = start ? candidate : read_bank;
  assign read_slice_next = start ? bank_slice[candidate] : read_slice;

  always_comb begin
    if (start) begin
      read_step_next = 6'd0;
    end else if (read_issue) begin
      read_step_next = read_step + 6'd1;
    end else begin
      read_step_next = read_step;
    end
  end

  assign issue_next = read_busy_next & slot_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy  <= 1'b0;
      read_bank  <= 1'b0;
      read_step  <= '0;
      read_group <= '0;
      read_slice <= '0;
    end else begin
      read_busy  <= read_busy_next;
      read_bank  <= read_bank_next;
      read_step  <= read_step_next;
      read_slice <= read_slice_next;
      if (start) begin
        read_group <= bank_group[candidate];
      end
    end
  end

  // Register the read ports
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en         <= '0;
      rd_addr       <= '0;
      read_last     <= 1'b0;
      act_rd_en     <= 1'b0;
      act_rd_addr   <= '0;
      act_scale_idx <= '0;
    end else begin
      rd_en         <= '0;
      act_rd_en     <= 1'b0;
      read_last     <= issue_next & (read_step_next == 6'd63);
      if (issue_next) begin
        rd_en[read_bank_next] <= 1'b1;
        act_rd_en             <= (read_step_next[3:0] == 4'd0);
      end
      rd_addr       <= {read_step_next[3:0], read_step_next[5:4]};
      act_rd_addr   <= {read_slice_next, read_step_next[5:4]};
      act_scale_idx <= {read_slice_next, read_step_next[5:4], 1'b0};
    end
  end

  // Report decisions
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_release <= '0;
      tile_dropped <= 1'b0;
      err_repeat   <= 1'b0;
      err_stale    <= 1'b0;
      admit_valid  <= 1'b0;
      admit_slot   <= '0;
      admit_slice  <= '0;
    end else begin
      bank_release <= '0;
      if (issue_next & (read_step_next == 6'd63)) begin
        bank_release[read_bank_next] <= 1'b1;
      end
      if (drop_stale | drop_repeat) begin
        bank_release[candidate] <= 1'b1;
      end
      tile_dropped <= drop_stale | drop_repeat;
      err_repeat   <= drop_repeat;
      err_stale    <= drop_stale;
      admit_valid  <= start;
      admit_slot   <= bank_group[candidate][3:0];
      admit_slice  <= bank_slice[candidate];
    end
  end

  // Pick the bank to ask about
  // With both banks full the older one goes first. The younger one is asked about only while the older one waits
  // on the window, and each of its answers hands the turn back.
  always_comb begin
    if (read_busy_next) begin
      candidate_next = ~read_bank_next;
    end else if (full_view[0] & full_view[1]) begin
      if (candidate == bank_order) begin
        candidate_next = (snap_valid & (snap_bank == candidate) & snap_wait) ? ~candidate : candidate;
      end else begin
        candidate_next = (snap_valid & (snap_bank == candidate)) ? ~candidate : candidate;
      end
    end else if (full_view[0] | full_view[1]) begin
      candidate_next = full_view[1];
    end else begin
      candidate_next = candidate;
    end
  end

  // Query the scoreboard, then snapshot the answer with head of the same cycle
  // Both the admitted bit and head come from one scoreboard cycle, so a slot that retires and passes to the next
  // group can never look free to a tile of the retired group.
  assign head_distance = {1'b0, query_group} - {1'b0, head};

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate   <= 1'b0;
      query_bank  <= 1'b0;
      query_group <= '0;
      query_slice <= '0;
      query_fresh <= 1'b0;
      snap_bank   <= 1'b0;
      snap_valid  <= 1'b0;
      snap_stale  <= 1'b0;
      snap_repeat <= 1'b0;
      snap_wait   <= 1'b0;
    end else begin
      candidate   <= candidate_next;
      query_bank  <= candidate;
      query_group <= bank_group[candidate];
      query_slice <= bank_slice[candidate];
      query_fresh <= ~decision;
      snap_bank   <= query_bank;
      snap_valid  <= query_fresh & ~decision & (query_bank == candidate);
      snap_stale  <= head_distance[8];
      snap_repeat <= query_admitted;
      snap_wait   <= ~head_distance[8] & (head_distance[7:4] != 4'd0);
    end
  end

  assign query_slot = query_group[3:0];

  // Select the bank read data
  logic read_from_bank1;

  always_ff @(posedge clk) begin
    read_from_bank1 <= rd_en[1];
  end

  if (LANES == 4) begin : g_four

    // Register the weight word straight from the bank
    logic [255:0] weight;
    logic [15:0]  weight_scale;

    always_ff @(posedge clk) begin
      weight       <= read_from_bank1 ? bank1_rdata : bank0_rdata;
      weight_scale <= read_from_bank1 ? bank1_scale : bank0_scale;
    end

    // Carry the step along with the read
    logic       stage_valid;
    logic [5:0] stage_step;
    logic [7:0] stage_group;
    logic [3:0] stage_slice;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= 1'b0;
        op_valid    <= 1'b0;
      end else begin
        stage_valid <= read_issue;
        op_valid    <= stage_valid;
      end
    end

    always_ff @(posedge clk) begin
      stage_step  <= read_step;
      stage_group <= read_group;
      stage_slice <= read_slice;
      op_row      <= stage_step[3:0];
      op_quarter  <= stage_step[5:4];
      op_group    <= stage_group;
      op_slice    <= stage_slice;
    end

    // Give lane i elements 16i to 16i+15 of the row quarter
    for (genvar i = 0; i < 4; i++) begin : g_lane_operands
      assign lane_w[i] = weight[64*i +: 64];
      assign lane_a[i] = act_rd_data[128*i +: 128];
    end

    assign lane_valid = {4{op_valid}};
    assign op_phase = 2'd0;
    assign op_wscale = weight_scale;
    assign op_ascale = act_scale_pair;
    assign active = read_busy;
    assign decide_point = ~read_busy | last_read;
    assign slot_next = 1'b1;

  end else begin : g_three

    // Count the group stream, with a prefix of four cycles before the first tile
    logic       running;
    logic       running_next;
    logic [6:0] count;
    logic [6:0] count_next;
    logic       tile_valid;
    logic       next_pending;
    logic [7:0] tile_group;
    logic [3:0] tile_slice;
    logic       wrap;

    assign wrap = running & (count == 7'(PERIOD - 1));

    always_comb begin
      running_next = running;
      count_next = count;
      if (start & ~running) begin
        running_next = 1'b1;
        count_next = 7'(PREFIX);
      end else if (wrap) begin
        running_next = next_pending;
        count_next = '0;
      end else if (running) begin
        count_next = count + 7'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        running      <= 1'b0;
        count        <= '0;
        tile_valid   <= 1'b0;
        next_pending <= 1'b0;
        tile_group   <= '0;
        tile_slice   <= '0;
      end else begin
        running <= running_next;
        count   <= count_next;
        if (start) begin
          next_pending <= 1'b1;
        end else if (wrap) begin
          next_pending <= 1'b0;
        end
        if (start & ~running) begin
          tile_valid <= 1'b0;
        end else if (wrap) begin
          tile_valid <= next_pending;
          tile_group <= read_group;
          tile_slice <= read_slice;
        end
      end
    end

    assign active = running;
    assign decide_point = ~running | (count == 7'(LAST_READ));
    assign slot_next = running_next & (count_next != 7'(PERIOD - 1)) & (count_next[1:0] != 2'd3);

    // Keep two weight words, steps t and t+1
    logic         advance;
    logic [5:0]   step_low;
    logic [5:0]   step_low_next;
    logic [255:0] word_low;
    logic [255:0] word_high;
    logic [15:0]  scale_low;
    logic [15:0]  scale_high;

    assign advance = running & (count[1:0] != 2'd0);

    always_comb begin
      step_low_next = step_low;
      if (advance) begin
        step_low_next = (count == 7'(PERIOD - 1)) ? 6'd0 : step_low + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        step_low <= '0;
      end else begin
        step_low <= step_low_next;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        word_low   <= word_high;
        scale_low  <= scale_high;
        word_high  <= read_from_bank1 ? bank1_rdata : bank0_rdata;
        scale_high <= read_from_bank1 ? bank1_scale : bank0_scale;
      end
    end

    // Keep the previous activation word across a quarter change
    // The copy is taken at the advance that makes step t the last of its quarter, which is also when the
    // activation word register takes the next quarter.
    logic         previous_load;
    logic         previous_clk;
    logic [511:0] act_previous;
    logic [15:0]  act_previous_scale;
    logic         low_previous;

    always_ff @(posedge clk) begin
      if (rst) begin
        previous_load <= 1'b0;
      end else begin
        previous_load <= running_next & (count_next[1:0] != 2'd0) & (step_low_next[3:0] == 4'd14);
      end
    end

    naxos_clock_gate u_previous_gate (
      .clk_in      (clk),
      .enable      (previous_load | rst),
      .test_enable (scan_en),
      .clk_out     (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      act_previous       <= act_rd_data;
      act_previous_scale <= act_scale_pair;
    end

    assign low_previous = (step_low[3:0] == 4'd15);

    // Spread three groups over the lanes
    logic [1:0] phase;
    logic [1:0] first_offset;

    assign phase = count[1:0];
    assign first_offset = 2'd0 - phase;

    for (genvar i = 0; i < 3; i++) begin : g_lane_operands
      logic [2:0]   position;
      logic         high;
      logic [1:0]   offset;
      logic [255:0] word;
      logic [511:0] act;

      assign position = {1'b0, first_offset} + 3'(i);
      assign high = position[2];
      assign offset = position[1:0];
      assign word = high ? word_high : word_low;
      assign act = (high | ~low_previous) ? act_rd_data : act_previous;

      always_ff @(posedge clk) begin
        lane_w[i] <= word[64*offset +: 64];
        lane_a[i] <= act[128*offset +: 128];
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          lane_valid[i] <= 1'b0;
        end else begin
          lane_valid[i] <= tile_valid & ((i == 0) | (count != 7'(PERIOD - 1)));
        end
      end
    end

    // Mark the step that completes in phases 1 to 3
    always_ff @(posedge clk) begin
      if (rst) begin
        op_valid <= 1'b0;
      end else begin
        op_valid <= tile_valid & (phase != 2'd0);
      end
    end

    always_ff @(posedge clk) begin
      op_phase   <= phase;
      op_row     <= step_low[3:0];
      op_quarter <= step_low[5:4];
      op_group   <= tile_group;
      op_slice   <= tile_slice;
      op_wscale  <= scale_low;
      op_ascale  <= low_previous ? act_previous_scale : act_scale_pair;
    end

    // Arm the check after two successive cycles of reset. A simulation from a random state runs before the
    // reset acts, and the synchronizer can start with a one-cycle pulse that resets only part of the logic.
    logic read_reset_delayed = 1'b0;
    logic read_reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      read_reset_delayed <= rst;
      read_reset_seen <= read_reset_seen | (read_reset_delayed & rst);
      if (read_reset_seen && !rst) begin
        assert (!(last_read && count != 7'(LAST_READ)))
          else $error("last read out of step with the group stream");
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
      assert (!(rd_en[0] & rd_en[1]))
        else $error("both banks read at once");
      assert (!(|(rd_en & ~bank_full)))
        else $error("read of a bank that is not full");
      assert (!(admit_valid & ((admit_slice > job_slices_m1) | (read_group > job_groups_m1))))
        else $error("admitted tile out of the job range");
      assert (!(decision & ~full_view[candidate]))
        else $error("decision on a bank that is not full");
    end
  end

endmodule
