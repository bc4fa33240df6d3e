// Naxos-GEMV top

module naxos_gemv #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [255:0] w_data,
  input  logic [15:0]  w_scale,
  input  logic [11:0]  w_tag,
  input  logic         a_valid,
  output logic         a_ready,
  input  logic [127:0] a_data,
  input  logic [7:0]   a_scale,
  output logic         r_valid,
  input  logic         r_ready,
  output logic [127:0] r_data,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANE_STAGES = 2;
  localparam int LANE_LATENCY = LANE_STAGES;
  localparam int SCALE_LATENCY = 2;

  if (LANES != 3 && LANES != 4) begin : g_bad_lanes
    $error("naxos_gemv supports LANES 3 and 4");
  end

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Resets
  // The port registers leave reset one cycle before the rest of the core, so no beat can be taken by logic that is
  // still in reset.
  logic rst_port;
  logic rst_core;
  logic rst_core_n;
  logic prst;

  naxos_reset_sync u_core_rst (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst_port)
  );

  always_ff @(posedge clk) begin
    rst_core_n <= ~rst_port;
  end

  assign rst_core = ~rst_core_n;

  naxos_reset_sync u_apb_rst (
    .clk      (pclk),
    .rst_n_in (presetn),
    .rst_out  (prst)
  );

  // Job control and registers
  logic       job_start;
  logic       job_busy;
  logic [3:0] job_slices_m1;
  logic [7:0] job_groups_m1;
  logic       job_done;
  logic       err_range;
  logic       err_repeat;
  logic       err_stale;

  naxos_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .pclk          (pclk),
    .prst          (prst),
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .job_start     (job_start),
    .job_busy      (job_busy),
    .job_slices_m1 (job_slices_m1),
    .job_groups_m1 (job_groups_m1),
    .job_done      (job_done),
    .err_range     (err_range),
    .err_repeat    (err_repeat),
    .err_stale     (err_stale)
  );

  // Weight ingress
  logic [1:0]       bank_release;
  logic             tile_dropped;
  logic [1:0]       bank_full;
  logic [1:0]       bank_fill_done;
  logic [1:0][7:0]  bank_group;
  logic [1:0][3:0]  bank_slice;
  logic             bank_order;
  logic [1:0]       wr_en;
  logic [5:0]       wr_addr;
  logic [255:0]     wr_elem;
  logic [15:0]      wr_scale;

  naxos_ingress u_ingress (
    .clk            (clk),
    .rst_port       (rst_port),
    .rst            (rst_core),
    .job_start      (job_start),
    .job_busy       (job_busy),
    .job_slices_m1  (job_slices_m1),
    .job_groups_m1  (job_groups_m1),
    .w_valid        (w_valid),
    .w_ready        (w_ready),
    .w_data         (w_data),
    .w_scale        (w_scale),
    .w_tag          (w_tag),
    .bank_release   (bank_release),
    .tile_dropped   (tile_dropped),
    .bank_full      (bank_full),
    .bank_fill_done (bank_fill_done),
    .bank_group     (bank_group),
    .bank_slice     (bank_slice),
    .bank_order     (bank_order),
    .err_range      (err_range),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_elem        (wr_elem),
    .wr_scale       (wr_scale)
  );

  // Weight banks
  // A full bank belongs to the sequencer and any other bank to ingress.
  logic [1:0]   rd_en;
  logic [5:0]   rd_addr;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [1:0][5:0] bank_addr;
  logic [255:0] bank0_rdata;
  logic [255:0] bank1_rdata;
  logic [20:0]  bank0_scale_word;
  logic [20:0]  bank1_scale_word;

  for (genvar b = 0; b < 2; b++) begin : g_bank_port
    assign bank_ce[b] = bank_full[b] ? rd_en[b] : wr_en[b];
    assign bank_we[b] = ~bank_full[b] & wr_en[b];
    assign bank_addr[b] = bank_full[b] ? rd_addr : wr_addr;
  end

  naxos_sram_64x256 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (wr_elem),
    .rdata (bank0_rdata)
  );

  naxos_sram_64x256 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (wr_elem),
    .rdata (bank1_rdata)
  );

  naxos_sram_64x21 u_bank0_scale (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata ({5'd0, wr_scale}),
    .rdata (bank0_scale_word)
  );

  naxos_sram_64x21 u_bank1_scale (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata ({5'd0, wr_scale}),
    .rdata (bank1_scale_word)
  );

  // Activation loader
  logic         vector_loaded;
  logic         act_rd_en;
  logic [5:0]   act_rd_addr;
  logic [6:0]   act_scale_idx;
  logic [511:0] act_rd_data;
  logic [15:0]  act_scale_pair;

  naxos_act_loader u_act_loader (
    .clk            (clk),
    .rst_port       (rst_port),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .job_busy       (job_busy),
    .job_slices_m1  (job_slices_m1),
    .a_valid        (a_valid),
    .a_ready        (a_ready),
    .a_data         (a_data),
    .a_scale        (a_scale),
    .vector_loaded  (vector_loaded),
    .act_rd_en      (act_rd_en),
    .act_rd_addr    (act_rd_addr),
    .act_scale_idx  (act_scale_idx),
    .act_rd_data    (act_rd_data),
    .act_scale_pair (act_scale_pair)
  );

  // Tile sequencer
  logic [7:0]              head;
  logic [3:0]              query_slot;
  logic [3:0]              query_slice;
  logic                    query_admitted;
  logic                    admit_valid;
  logic [3:0]              admit_slot;
  logic [3:0]              admit_slice;
  logic                    seq_active;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][63:0]  lane_w;
  logic [LANES-1:0][127:0] lane_a;
  logic                    op_valid;
  logic [1:0]              op_phase;
  logic [3:0]              op_row;
  logic [1:0]              op_quarter;
  logic [7:0]              op_group;
  logic [3:0]              op_slice;
  logic [15:0]             op_wscale;
  logic [15:0]             op_ascale;

  naxos_tile_seq #(
    .LANES (LANES)
  ) u_tile_seq (
    .clk            (clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .job_busy       (job_busy),
    .job_slices_m1  (job_slices_m1),
    .job_groups_m1  (job_groups_m1),
    .vector_loaded  (vector_loaded),
    .bank_full      (bank_full),
    .bank_fill_done (bank_fill_done),
    .bank_group     (bank_group),
    .bank_slice     (bank_slice),
    .bank_order     (bank_order),
    .head           (head),
    .query_slot     (query_slot),
    .query_slice    (query_slice),
    .query_admitted (query_admitted),
    .admit_valid    (admit_valid),
    .admit_slot     (admit_slot),
    .admit_slice    (admit_slice),
    .bank_release   (bank_release),
    .tile_dropped   (tile_dropped),
    .err_repeat     (err_repeat),
    .err_stale      (err_stale),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .bank0_rdata    (bank0_rdata),
    .bank1_rdata    (bank1_rdata),
    .bank0_scale    (bank0_scale_word[15:0]),
    .bank1_scale    (bank1_scale_word[15:0]),
    .act_rd_en      (act_rd_en),
    .act_rd_addr    (act_rd_addr),
    .act_scale_idx  (act_scale_idx),
    .act_rd_data    (act_rd_data),
    .act_scale_pair (act_scale_pair),
    .active         (seq_active),
    .lane_valid     (lane_valid),
    .lane_w         (lane_w),
    .lane_a         (lane_a),
    .op_valid       (op_valid),
    .op_phase       (op_phase),
    .op_row         (op_row),
    .op_quarter     (op_quarter),
    .op_group       (op_group),
    .op_slice       (op_slice),
    .op_wscale      (op_wscale),
    .op_ascale      (op_ascale)
  );

  // Lane clock gate
  // The gate stays open while the sequencer has a tile and until the lane and pairing pipeline has drained.
  localparam int DRAIN = LANE_LATENCY + 3;

  logic [2:0] lane_drain;
  logic       lane_enable;
  logic       lane_clk;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      lane_drain  <= '0;
      lane_enable <= 1'b0;
    end else begin
      if (seq_active) begin
        lane_drain <= 3'(DRAIN);
      end else if (lane_drain != 3'd0) begin
        lane_drain <= lane_drain - 3'd1;
      end
      lane_enable <= seq_active | (lane_drain != 3'd0);
    end
  end

  naxos_clock_gate u_lane_gate (
    .clk_in      (clk),
    .enable      (lane_enable | rst_core),
    .test_enable (scan_en),
    .clk_out     (lane_clk)
  );

  // Lanes
  logic [LANES-1:0][15:0] lane_sum;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    naxos_lane #(
      .STAGES (LANE_STAGES)
    ) u_lane (
      .clk      (lane_clk),
      .in_valid (lane_valid[i]),
      .w_elems  (lane_w[i]),
      .a_elems  (lane_a[i]),
      .sum      (lane_sum[i])
    );
  end

  // Carry the step tag alongside the lanes
  typedef struct packed {
    logic [1:0]  phase;
    logic [3:0]  row;
    logic [1:0]  quarter;
    logic [7:0]  group;
    logic [3:0]  slice;
    logic [15:0] wscale;
    logic [15:0] ascale;
  } step_tag_t;

  logic      lane_tag_valid [LANE_LATENCY+1];
  step_tag_t lane_tag [LANE_LATENCY+1];

  assign lane_tag_valid[0] = op_valid;
  assign lane_tag[0] = '{
    phase:   op_phase,
    row:     op_row,
    quarter: op_quarter,
    group:   op_group,
    slice:   op_slice,
    wscale:  op_wscale,
    ascale:  op_ascale
  };

  for (genvar s = 0; s < LANE_LATENCY; s++) begin : g_lane_tag
    always_ff @(posedge lane_clk) begin
      if (rst_core) begin
        lane_tag_valid[s+1] <= 1'b0;
      end else begin
        lane_tag_valid[s+1] <= lane_tag_valid[s];
      end
      lane_tag[s+1] <= lane_tag[s];
    end
  end

  // Pair lane sums into block sums
  logic signed [16:0] pair_left [2];
  logic signed [16:0] pair_right [2];
  logic               block_valid;
  step_tag_t          block_tag;
  logic signed [16:0] block_sum [2];

  if (LANES == 4) begin : g_pair_four
    assign pair_left[0] = 17'(signed'(lane_sum[0]));
    assign pair_right[0] = 17'(signed'(lane_sum[1]));
    assign pair_left[1] = 17'(signed'(lane_sum[2]));
    assign pair_right[1] = 17'(signed'(lane_sum[3]));
  end else begin : g_pair_three

    // Hold the groups of a step that is not yet complete
    // In phase 0 the three lanes carry groups 0 to 2 of a step, and phases 1 to 3 each complete one step.
    logic [15:0] hold [3];

    always_ff @(posedge lane_clk) begin
      case (lane_tag[LANE_LATENCY].phase)
        2'd0: begin
          hold[0] <= lane_sum[0];
          hold[1] <= lane_sum[1];
          hold[2] <= lane_sum[2];
        end
        2'd1: begin
          hold[0] <= lane_sum[1];
          hold[1] <= lane_sum[2];
        end
        2'd2: begin
          hold[0] <= lane_sum[2];
        end
        default: begin
        end
      endcase
    end

    always_comb begin
      case (lane_tag[LANE_LATENCY].phase)
        2'd1: begin
          pair_left[0] = 17'(signed'(hold[0]));
          pair_right[0] = 17'(signed'(hold[1]));
          pair_left[1] = 17'(signed'(hold[2]));
          pair_right[1] = 17'(signed'(lane_sum[0]));
        end
        2'd2: begin
          pair_left[0] = 17'(signed'(hold[0]));
          pair_right[0] = 17'(signed'(hold[1]));
          pair_left[1] = 17'(signed'(lane_sum[0]));
          pair_right[1] = 17'(signed'(lane_sum[1]));
        end
        default: begin
          pair_left[0] = 17'(signed'(hold[0]));
          pair_right[0] = 17'(signed'(lane_sum[0]));
          pair_left[1] = 17'(signed'(lane_sum[1]));
          pair_right[1] = 17'(signed'(lane_sum[2]));
        end
      endcase
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst_core) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= lane_tag_valid[LANE_LATENCY];
    end
    block_tag    <= lane_tag[LANE_LATENCY];
    block_sum[0] <= pair_left[0] + pair_right[0];
    block_sum[1] <= pair_left[1] + pair_right[1];
  end

  // Block scalers
  logic [31:0] block_value [2];

  naxos_block_scale u_scale0 (
    .clk      (clk),
    .in_valid (block_valid),
    .isum     (block_sum[0]),
    .sw       (block_tag.wscale[7:0]),
    .sa       (block_tag.ascale[7:0]),
    .value    (block_value[0])
  );

  naxos_block_scale u_scale1 (
    .clk      (clk),
    .in_valid (block_valid),
    .isum     (block_sum[1]),
    .sw       (block_tag.wscale[15:8]),
    .sa       (block_tag.ascale[15:8]),
    .value    (block_value[1])
  );

  logic      scale_tag_valid [SCALE_LATENCY+1];
  step_tag_t scale_tag [SCALE_LATENCY+1];

  assign scale_tag_valid[0] = block_valid;
  assign scale_tag[0] = block_tag;

  for (genvar s = 0; s < SCALE_LATENCY; s++) begin : g_scale_tag
    always_ff @(posedge clk) begin
      if (rst_core) begin
        scale_tag_valid[s+1] <= 1'b0;
      end else begin
        scale_tag_valid[s+1] <= scale_tag_valid[s];
      end
      scale_tag[s+1] <= scale_tag[s];
    end
  end

  // Row accumulator
  logic        part_valid;
  logic [3:0]  part_row;
  logic [7:0]  part_group;
  logic [3:0]  part_slice;
  logic [31:0] part_data;

  naxos_row_accum u_row_accum (
    .clk       (clk),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .in_valid  (scale_tag_valid[SCALE_LATENCY]),
    .row       (scale_tag[SCALE_LATENCY].row),
    .quarter   (scale_tag[SCALE_LATENCY].quarter),
    .group     (scale_tag[SCALE_LATENCY].group),
    .slice     (scale_tag[SCALE_LATENCY].slice),
    .b0        (block_value[0]),
    .b1        (block_value[1]),
    .out_valid (part_valid),
    .out_row   (part_row),
    .out_group (part_group),
    .out_slice (part_slice),
    .partial   (part_data)
  );

  // Merge buffer
  logic              merge_rd_req;
  logic [7:0]        merge_rd_addr;
  logic              merge_rd_grant;
  logic [3:0][127:0] merge_rd_data;
  logic              land_valid;
  logic [3:0]        land_slot;
  logic [3:0]        land_slice;

  naxos_merge_buf u_merge_buf (
    .clk        (clk),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .part_valid (part_valid),
    .part_row   (part_row),
    .part_slot  (part_group[3:0]),
    .part_slice (part_slice),
    .part_data  (part_data),
    .rd_req     (merge_rd_req),
    .rd_addr    (merge_rd_addr),
    .rd_grant   (merge_rd_grant),
    .rd_data    (merge_rd_data),
    .land_valid (land_valid),
    .land_slot  (land_slot),
    .land_slice (land_slice)
  );

  // Scoreboard
  logic       retire;
  logic       reduce_start;
  logic [7:0] reduce_group;
  logic       all_retired;

  naxos_scoreboard u_scoreboard (
    .clk            (clk),
    .rst            (rst_core),
    .job_start      (job_start),
    .job_slices_m1  (job_slices_m1),
    .job_groups_m1  (job_groups_m1),
    .land_valid     (land_valid),
    .land_slot      (land_slot),
    .land_slice     (land_slice),
    .retire         (retire),
    .admit_valid    (admit_valid),
    .admit_slot     (admit_slot),
    .admit_slice    (admit_slice),
    .query_slot     (query_slot),
    .query_slice    (query_slice),
    .query_admitted (query_admitted),
    .head           (head),
    .reduce_start   (reduce_start),
    .reduce_group   (reduce_group),
    .all_retired    (all_retired)
  );

  // Reducer and result port
  naxos_reducer u_reducer (
    .clk           (clk),
    .rst_port      (rst_port),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .job_slices_m1 (job_slices_m1),
    .job_groups_m1 (job_groups_m1),
    .reduce_start  (reduce_start),
    .reduce_group  (reduce_group),
    .rd_req        (merge_rd_req),
    .rd_addr       (merge_rd_addr),
    .rd_grant      (merge_rd_grant),
    .rd_data       (merge_rd_data),
    .retire        (retire),
    .r_valid       (r_valid),
    .r_ready       (r_ready),
    .r_data        (r_data),
    .job_done      (job_done)
  );

  // Check invariants
  // Arm the checks after two successive cycles of reset. A simulation from a random state runs before the
  // reset acts, and the synchronizer can start with a one-cycle pulse that resets only part of the logic.
  logic reset_delayed = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_delayed <= rst_core;
    reset_seen <= reset_seen | (reset_delayed & rst_core);
    if (reset_seen && !rst_core) begin
      assert (!(|(rd_en & wr_en)))
        else $error("bank read and write in one cycle");
      assert (!(job_done & ~all_retired))
        else $error("job done with groups in flight");
    end
  end

endmodule
