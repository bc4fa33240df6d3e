// Row accumulator

module naxos_row_accum #(
  parameter int ADD_STAGES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [3:0]  row,
  input  logic [1:0]  quarter,
  input  logic [7:0]  group,
  input  logic [3:0]  slice,
  input  logic [31:0] b0,
  input  logic [31:0] b1,
  output logic        out_valid,
  output logic [3:0]  out_row,
  output logic [7:0]  out_group,
  output logic [3:0]  out_slice,
  output logic [31:0] partial
);

  localparam int LATENCY = 2 * ADD_STAGES;

  // Read the running sum
  // A first-quarter visit adds b0 to -0 instead of to the stored sum. Under the flush and NaN rules -0 + x
  // differs from x only where the second add would flush or replace x anyway, so the result is b0 + b1.
  logic [31:0] acc [0:15];
  logic [31:0] left;

  assign left = (quarter == 2'd0) ? 32'h80000000 : acc[row];

  // Add b0, then b1
  logic [31:0] first_sum;
  logic [31:0] b1_pipe [1:ADD_STAGES];

  naxos_fp32_add #(
    .STAGES (ADD_STAGES)
  ) u_add_b0 (
    .clk (clk),
    .a   (left),
    .b   (b0),
    .sum (first_sum)
  );

  always_ff @(posedge clk) begin
    b1_pipe[1] <= b1;
    for (int i = 2; i <= ADD_STAGES; i++) begin
      b1_pipe[i] <= b1_pipe[i-1];
    end
  end

  naxos_fp32_add #(
    .STAGES (ADD_STAGES)
  ) u_add_b1 (
    .clk (clk),
    .a   (first_sum),
    .b   (b1_pipe[ADD_STAGES]),
    .sum (partial)
  );

  // Carry the visit alongside the adders
  localparam int DEPTH = LATENCY - 1;

  logic [DEPTH:1] valid_pipe;
  logic [DEPTH:1] last_pipe;
  logic [3:0]     row_pipe [1:DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    last_pipe <= {last_pipe[DEPTH-1:1], (quarter == 2'd3)};
    row_pipe[1] <= row;
    for (int i = 2; i <= DEPTH; i++) begin
      row_pipe[i] <= row_pipe[i-1];
    end
  end

  // Hold the tag of the last quarter
  // One register is enough because the next tile reaches its last quarter at least 48 visits after its first,
  // long after the rows of this tile have left the adders.
  logic [7:0] tag_group;
  logic [3:0] tag_slice;

  always_ff @(posedge clk) begin
    if (in_valid && quarter == 2'd3) begin
      tag_group <= group;
      tag_slice <= slice;
    end
  end

  // Emit the finished row
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_pipe[DEPTH] && last_pipe[DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    out_row <= row_pipe[DEPTH];
  end

  assign out_group = tag_group;
  assign out_slice = tag_slice;

  // Write the sum back to its row
  logic [15:0] write_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      write_enable <= valid_pipe[DEPTH] ? (16'd1 << row_pipe[DEPTH]) : 16'd0;
    end
  end

  for (genvar r = 0; r < 16; r++) begin : g_row
    logic row_clk;

    naxos_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (write_enable[r] | rst),
      .test_enable (scan_en),
      .clk_out     (row_clk)
    );

    logic [31:0] running;

    always_ff @(posedge row_clk) begin
      running <= partial;
    end

    assign acc[r] = running;
  end

  // Arm the checks after two successive cycles of reset. A simulation from a random state runs before the
  // reset acts, and the synchronizer can start with a one-cycle pulse that resets only part of the logic.
  logic reset_delayed = 1'b0;
  logic reset_seen = 1'b0;

  // Check the revisit distance
  always_ff @(posedge clk) begin
    reset_delayed <= rst;
    reset_seen <= reset_seen | (reset_delayed & rst);
    if (reset_seen && !rst && in_valid && quarter != 2'd0) begin
      assert (!write_enable[row])
        else $error("row %0d revisited %0d cycles after its last visit", row, LATENCY);
      for (int i = 1; i <= DEPTH; i++) begin
        assert (!(valid_pipe[i] && row_pipe[i] == row))
          else $error("row %0d revisited %0d cycles after its last visit", row, i);
      end
    end
  end

  // Check the held tag
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && in_valid && quarter == 2'd3 && |(valid_pipe & last_pipe)) begin
      assert ({group, slice} == {tag_group, tag_slice})
        else $error("tile tag changed while a row of the previous tile was in flight");
    end
  end

endmodule
