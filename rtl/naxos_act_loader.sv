// Activation vector loader

module naxos_act_loader (
  input  logic         clk,
  input  logic         rst_port,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_start,
  input  logic         job_busy,
  input  logic [3:0]   job_slices_m1,
  input  logic         a_valid,
  output logic         a_ready,
  input  logic [127:0] a_data,
  input  logic [7:0]   a_scale,
  output logic         vector_loaded,
  input  logic         act_rd_en,
  input  logic [5:0]   act_rd_addr,
  input  logic [6:0]   act_scale_idx,
  output logic [511:0] act_rd_data,
  output logic [15:0]  act_scale_pair
);

  // Count accepted beats at the pins
  // The count follows the pin register rather than the pin, which keeps a_valid off the incrementer.
  logic         accept;
  logic         loading;
  logic         loading_next;
  logic [7:0]   port_count;
  logic [7:0]   beat_index;
  logic [7:0]   last_beat;
  logic         port_last;
  logic         in_valid;
  logic [7:0]   in_index;
  logic [127:0] in_data;
  logic [7:0]   in_scale;

  assign accept = a_valid & a_ready;
  assign beat_index = port_count + 8'(in_valid);
  assign last_beat = {job_slices_m1, 4'hF};
  assign port_last = (beat_index == last_beat);
  assign loading_next = job_start | (loading & ~(accept & port_last));

  always_ff @(posedge clk) begin
    if (rst) begin
      loading    <= 1'b0;
      port_count <= '0;
    end else begin
      loading <= loading_next;
      if (job_start) begin
        port_count <= '0;
      end else begin
        port_count <= beat_index;
      end
    end
  end

  // The loader never stalls, so the pin register needs no skid entry behind it.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      a_ready <= 1'b0;
    end else begin
      a_ready <= loading_next & ~rst;
    end
  end

  // Capture the beat
  always_ff @(posedge clk) begin
    if (rst_port) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_index <= beat_index;
    in_data  <= a_data;
    in_scale <= a_scale;
  end

  // Hold the even beat of a block
  logic [127:0] even_data;

  always_ff @(posedge clk) begin
    if (in_valid & ~in_index[0]) begin
      even_data <= in_data;
    end
  end

  // Write a block after its odd beat
  logic [1:0]   write_macro;
  logic [5:0]   write_addr;
  logic [255:0] write_word;

  assign write_macro[0] = in_valid & in_index[0] & ~in_index[1];
  assign write_macro[1] = in_valid & in_index[0] & in_index[1];
  assign write_addr = in_index[7:2];
  assign write_word = {in_data, even_data};

  always_ff @(posedge clk) begin
    if (rst | job_start | ~job_busy) begin
      vector_loaded <= 1'b0;
    end else if (in_valid & (in_index == last_beat)) begin
      vector_loaded <= 1'b1;
    end
  end

  // Activation macros
  logic [5:0]   macro_addr;
  logic [255:0] act0_rdata;
  logic [255:0] act1_rdata;

  assign macro_addr = act_rd_en ? act_rd_addr : write_addr;

  naxos_sram_64x256 u_act0 (
    .clk   (clk),
    .ce    (write_macro[0] | act_rd_en),
    .we    (write_macro[0]),
    .addr  (macro_addr),
    .wdata (write_word),
    .rdata (act0_rdata)
  );

  naxos_sram_64x256 u_act1 (
    .clk   (clk),
    .ce    (write_macro[1] | act_rd_en),
    .we    (write_macro[1]),
    .addr  (macro_addr),
    .wdata (write_word),
    .rdata (act1_rdata)
  );

  // Register the scale write
  logic [127:0] scale_write;
  logic [7:0]   scale_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_write <= '0;
      scale_value <= '0;
    end else begin
      for (int j = 0; j < 128; j++) begin
        scale_write[j] <= in_valid & ~in_index[0] & (in_index[7:1] == 7'(j));
      end
      scale_value <= in_scale;
    end
  end

  // Scale flops, one clock gate per block
  logic [127:0][7:0] scale;

  for (genvar j = 0; j < 128; j++) begin : g_scale
    logic       scale_clk;
    logic [7:0] value;

    naxos_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (scale_write[j] | rst),
      .test_enable (scan_en),
      .clk_out     (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      value <= scale_value;
    end

    assign scale[j] = value;
  end

  // Activation word register
  logic       word_load;
  logic [5:0] pair_index;
  logic       word_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_load <= 1'b0;
    end else begin
      word_load <= act_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (act_rd_en) begin
      pair_index <= act_scale_idx[6:1];
    end
  end

  naxos_clock_gate u_word_gate (
    .clk_in      (clk),
    .enable      (word_load | rst),
    .test_enable (scan_en),
    .clk_out     (word_clk)
  );

  always_ff @(posedge word_clk) begin
    act_rd_data    <= {act1_rdata, act0_rdata};
    act_scale_pair <= {scale[{pair_index, 1'b1}], scale[{pair_index, 1'b0}]};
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
      assert (!(act_rd_en & (|write_macro)))
        else $error("activation read meets a write");
      assert (!(act_rd_en & ~vector_loaded))
        else $error("activation read before the vector is loaded");
      assert (!(act_rd_en & act_scale_idx[0]))
        else $error("odd activation scale index");
    end
  end

endmodule
