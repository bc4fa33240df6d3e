// Dequantize-multiply-reduce lane

module naxos_lane #(
  parameter int STAGES = 2
) (
  input  logic               clk,
  input  logic               in_valid,
  input  logic [63:0]        w_elems,
  input  logic [127:0]       a_elems,
  output logic signed [15:0] sum
);

  localparam int LATENCY = STAGES;

  // Size the carry-save tree
  localparam int ROWS = 33;
  localparam int LEVELS = 8;
  localparam int CUT_LEVEL = 7;

  if (STAGES < 1 || STAGES > 2) begin : g_bad_stages
    $error("naxos_lane supports STAGES 1 and 2");
  end

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  // Decode elements into shifted terms
  // A negative element inverts both of its terms, and the correction row adds back the 2 that the two
  // negations lack, for every negative element at once.
  logic [15:0] leaves [0:ROWS-1];
  logic [15:0] signs;

  for (genvar k = 0; k < 16; k++) begin : g_elem
    logic        sign;
    logic [1:0]  exponent;
    logic        mantissa;
    logic [15:0] act;
    logic [15:0] term_high;
    logic [15:0] term_low;

    assign sign = w_elems[4*k+3];
    assign exponent = w_elems[4*k+2 -: 2];
    assign mantissa = w_elems[4*k];
    assign act = {{8{a_elems[8*k+7]}}, a_elems[8*k +: 8]};

    // Select the shifts of the doubled magnitude {0, 1, 2, 3, 4, 6, 8, 12}
    always_comb begin
      case (exponent)
        2'd0: term_high = 16'd0;
        2'd1: term_high = act << 1;
        2'd2: term_high = act << 2;
        default: term_high = act << 3;
      endcase
      if (!mantissa) begin
        term_low = 16'd0;
      end else begin
        case (exponent)
          2'd0: term_low = act;
          2'd1: term_low = act;
          2'd2: term_low = act << 1;
          default: term_low = act << 2;
        endcase
      end
    end

    assign signs[k] = sign;
    assign leaves[2*k] = term_high ^ {16{sign}};
    assign leaves[2*k+1] = term_low ^ {16{sign}};
  end

  assign leaves[32] = {10'd0, 5'($countones(signs)), 1'b0};

  // Compress rows in carry-save form
  // With two stages the register sits at three rows, which leaves one compression level and the final add
  // to the second stage and balances the two.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [15:0] rows [0:rows_at(level)-1];
    logic [15:0] staged [0:rows_at(level)-1];

    if (level == 0) begin : g_leaves
      assign rows = leaves;
    end else begin : g_compress
      localparam int ABOVE = rows_at(level - 1);
      localparam int ABOVE_GROUPS = ABOVE / 3;

      for (genvar g = 0; g < ABOVE_GROUPS; g++) begin : g_adder
        logic [15:0] x;
        logic [15:0] y;
        logic [15:0] z;

        assign x = g_level[level-1].staged[3*g];
        assign y = g_level[level-1].staged[3*g+1];
        assign z = g_level[level-1].staged[3*g+2];
        assign rows[2*g] = x ^ y ^ z;
        assign rows[2*g+1] = {((x[14:0] & y[14:0]) | (x[14:0] & z[14:0]) | (y[14:0] & z[14:0])), 1'b0};
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : g_pass
        assign rows[2*ABOVE_GROUPS+r] = g_level[level-1].staged[3*ABOVE_GROUPS+r];
      end
    end

    if (LATENCY == 2 && level == CUT_LEVEL) begin : g_reg
      always_ff @(posedge clk) begin
        staged <= rows;
      end
    end else begin : g_wire
      assign staged = rows;
    end
  end

  if (rows_at(LEVELS) != 2 || rows_at(CUT_LEVEL) != 3) begin : g_bad_levels
    $error("naxos_lane tree levels do not match its row count");
  end

  // Add the final two rows
  always_ff @(posedge clk) begin
    sum <= g_level[LEVELS].staged[0] + g_level[LEVELS].staged[1];
  end

  // Check that valid operands are known
  always_ff @(posedge clk) begin
    if (in_valid) begin
      assert (^{w_elems, a_elems} !== 1'bx);
    end
  end

endmodule
