// FP32 adder

module naxos_fp32_add #(
  parameter int STAGES = 3
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Choose the register cuts
  localparam bit CUT_SWAP = (STAGES >= 3);
  localparam bit CUT_NORM = (STAGES == 4);

  if (STAGES < 2 || STAGES > 4) begin : g_bad_stages
    $error("naxos_fp32_add supports STAGES 2 to 4");
  end

  typedef struct packed {
    logic        nan;
    logic        inf;
    logic        sign;
    logic        zero_sign;
    logic        subtract;
    logic [7:0]  exp_big;
    logic [23:0] mant_big;
    logic [23:0] mant_small;
    logic [4:0]  shift;
  } swap_t;

  typedef struct packed {
    logic        nan;
    logic        inf;
    logic        sign;
    logic        zero_sign;
    logic [7:0]  exp_big;
    logic [27:0] total;
  } add_t;

  typedef struct packed {
    logic        nan;
    logic        inf;
    logic        sign;
    logic        zero;
    logic        underflow;
    logic [9:0]  exp;
    logic [22:0] fraction;
    logic        guard;
    logic        sticky;
  } norm_t;

  // Classify operands
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic        a_denorm;
  logic        b_denorm;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [30:0] a_mag;
  logic [30:0] b_mag;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign a_denorm = (a_exp == 8'd0);
  assign b_denorm = (b_exp == 8'd0);
  assign a_inf = (a_exp == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf = (b_exp == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan = (a_exp == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b_exp == 8'hFF) && (b[22:0] != 23'd0);

  // Flush subnormal inputs
  assign a_mag = a_denorm ? 31'd0 : a[30:0];
  assign b_mag = b_denorm ? 31'd0 : b[30:0];

  // Order by magnitude
  // The larger magnitude always becomes the left term of the subtraction, so the difference is never negative.
  logic       a_larger;
  logic [7:0] diff_ab;
  logic [7:0] diff_ba;
  logic [7:0] exp_diff;
  swap_t      swap_d;
  swap_t      swap_q;

  assign a_larger = (a_mag >= b_mag);
  assign diff_ab = a_exp - b_exp;
  assign diff_ba = b_exp - a_exp;
  assign exp_diff = a_larger ? diff_ab : diff_ba;

  always_comb begin
    swap_d.nan = a_nan || b_nan || (a_inf && b_inf && (a_sign != b_sign));
    swap_d.inf = a_inf || b_inf;
    swap_d.sign = a_larger ? a_sign : b_sign;
    swap_d.zero_sign = a_sign && b_sign;
    swap_d.subtract = a_sign ^ b_sign;
    swap_d.exp_big = a_larger ? a_mag[30:23] : b_mag[30:23];
    swap_d.mant_big = a_larger ? {~a_denorm, a_mag[22:0]} : {~b_denorm, b_mag[22:0]};
    swap_d.mant_small = a_larger ? {~b_denorm, b_mag[22:0]} : {~a_denorm, a_mag[22:0]};
    swap_d.shift = (exp_diff[7:5] != 3'd0) ? 5'd31 : exp_diff[4:0];
  end

  if (CUT_SWAP) begin : g_swap_reg
    always_ff @(posedge clk) begin
      swap_q <= swap_d;
    end
  end else begin : g_swap_wire
    assign swap_q = swap_d;
  end

  // Align the smaller operand
  // A shift of 31 stands for every distance of 32 or more, which moves the whole significand into the sticky bit.
  logic [56:0] shifted;
  logic [27:0] big_term;
  logic [27:0] small_term;

  assign shifted = {swap_q.mant_small, 33'd0} >> swap_q.shift;
  assign big_term = {1'b0, swap_q.mant_big, 3'b000};
  assign small_term = {1'b0, shifted[56:31], (shifted[30:0] != 31'd0)};

  // Add or subtract significands
  add_t add_d;
  add_t add_q;

  always_comb begin
    add_d.nan = swap_q.nan;
    add_d.inf = swap_q.inf;
    add_d.sign = swap_q.sign;
    add_d.zero_sign = swap_q.zero_sign;
    add_d.exp_big = swap_q.exp_big;
    add_d.total = swap_q.subtract ? (big_term - small_term) : (big_term + small_term);
  end

  always_ff @(posedge clk) begin
    add_q <= add_d;
  end

  // Normalize by halving steps
  // Each step tests the top bits of the previous step's result, so the leading-zero count and the shift are one network.
  logic [27:0] norm_16;
  logic [27:0] norm_8;
  logic [27:0] norm_4;
  logic [27:0] norm_2;
  logic [27:0] norm_1;
  logic [4:0]  lead_zeros;
  norm_t       norm_d;
  norm_t       norm_q;

  assign lead_zeros[4] = (add_q.total[27:12] == 16'd0);
  assign norm_16 = lead_zeros[4] ? {add_q.total[11:0], 16'd0} : add_q.total;
  assign lead_zeros[3] = (norm_16[27:20] == 8'd0);
  assign norm_8 = lead_zeros[3] ? {norm_16[19:0], 8'd0} : norm_16;
  assign lead_zeros[2] = (norm_8[27:24] == 4'd0);
  assign norm_4 = lead_zeros[2] ? {norm_8[23:0], 4'd0} : norm_8;
  assign lead_zeros[1] = (norm_4[27:26] == 2'd0);
  assign norm_2 = lead_zeros[1] ? {norm_4[25:0], 2'd0} : norm_4;
  assign lead_zeros[0] = ~norm_2[27];
  assign norm_1 = lead_zeros[0] ? {norm_2[26:0], 1'b0} : norm_2;

  // Set the exponent and flags
  // The significand carries its leading one at bit 26 before normalization, hence the +1.
  logic [9:0] exp_norm;

  assign exp_norm = {2'b00, add_q.exp_big} + 10'd1 - {5'd0, lead_zeros};

  always_comb begin
    norm_d.nan = add_q.nan;
    norm_d.inf = add_q.inf;
    norm_d.zero = ~norm_1[27];
    norm_d.sign = norm_1[27] ? add_q.sign : add_q.zero_sign;
    norm_d.underflow = exp_norm[9] || (exp_norm == 10'd0);
    norm_d.exp = exp_norm;
    norm_d.fraction = norm_1[26:4];
    norm_d.guard = norm_1[3];
    norm_d.sticky = (norm_1[2:0] != 3'd0);
  end

  if (CUT_NORM) begin : g_norm_reg
    always_ff @(posedge clk) begin
      norm_q <= norm_d;
    end
  end else begin : g_norm_wire
    assign norm_q = norm_d;
  end

  // Round to nearest even
  logic        round_up;
  logic [23:0] fraction_round;
  logic [9:0]  exp_round;
  logic        overflow;
  logic [31:0] result;

  assign round_up = norm_q.guard && (norm_q.sticky || norm_q.fraction[0]);
  assign fraction_round = {1'b0, norm_q.fraction} + {23'd0, round_up};
  assign exp_round = norm_q.exp + {9'd0, fraction_round[23]};
  assign overflow = (exp_round >= 10'd255);

  // Select the result
  always_comb begin
    if (norm_q.nan) begin
      result = 32'h7FC00000;
    end else if (norm_q.inf) begin
      result = {norm_q.sign, 8'hFF, 23'd0};
    end else if (norm_q.zero || norm_q.underflow) begin
      result = {norm_q.sign, 31'd0};
    end else if (overflow) begin
      result = {norm_q.sign, 8'hFF, 23'd0};
    end else begin
      result = {norm_q.sign, exp_round[7:0], fraction_round[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
