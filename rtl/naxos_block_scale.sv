// Block value scaler

module naxos_block_scale (
  input  logic               clk,
  input  logic               in_valid,
  input  logic signed [16:0] isum,
  input  logic [7:0]         sw,
  input  logic [7:0]         sa,
  output logic [31:0]        value
);

  localparam int LATENCY = 2;

  // Take the magnitude and the scale sum
  // The exponent base folds in the bias offset of -134 and the 16 that the leading-zero count is subtracted from.
  logic        nan_q;
  logic        sign_q;
  logic [16:0] magnitude_q;
  logic [9:0]  exp_base_q;

  always_ff @(posedge clk) begin
    nan_q <= (sw == 8'hFF) || (sa == 8'hFF);
    sign_q <= isum[16];
    magnitude_q <= isum[16] ? 17'(-isum) : 17'(isum);
    exp_base_q <= {2'b00, sw} + {2'b00, sa} - 10'd118;
  end

  // Normalize by halving steps
  logic [16:0] norm_16;
  logic [16:0] norm_8;
  logic [16:0] norm_4;
  logic [16:0] norm_2;
  logic [16:0] norm_1;
  logic [4:0]  lead_zeros;

  assign lead_zeros[4] = (magnitude_q[16:1] == 16'd0);
  assign norm_16 = lead_zeros[4] ? {magnitude_q[0], 16'd0} : magnitude_q;
  assign lead_zeros[3] = (norm_16[16:9] == 8'd0);
  assign norm_8 = lead_zeros[3] ? {norm_16[8:0], 8'd0} : norm_16;
  assign lead_zeros[2] = (norm_8[16:13] == 4'd0);
  assign norm_4 = lead_zeros[2] ? {norm_8[12:0], 4'd0} : norm_8;
  assign lead_zeros[1] = (norm_4[16:15] == 2'd0);
  assign norm_2 = lead_zeros[1] ? {norm_4[14:0], 2'd0} : norm_4;
  assign lead_zeros[0] = ~norm_2[16];
  assign norm_1 = lead_zeros[0] ? {norm_2[15:0], 1'b0} : norm_2;

  // Set the exponent
  logic [9:0] exponent;
  logic       zero;
  logic       underflow;
  logic       overflow;

  assign exponent = exp_base_q - {5'd0, lead_zeros};
  assign zero = ~norm_1[16];
  assign underflow = exponent[9] || (exponent == 10'd0);
  assign overflow = ~exponent[9] && (exponent >= 10'd255);

  // Select the value
  always_ff @(posedge clk) begin
    if (nan_q) begin
      value <= 32'h7FC00000;
    end else if (zero) begin
      value <= 32'h00000000;
    end else if (underflow) begin
      value <= {sign_q, 31'd0};
    end else if (overflow) begin
      value <= {sign_q, 8'hFF, 23'd0};
    end else begin
      value <= {sign_q, exponent[7:0], norm_1[15:0], 7'd0};
    end
  end

  // Check that valid operands are known
  always_ff @(posedge clk) begin
    if (in_valid) begin
      assert (^{isum, sw, sa} !== 1'bx);
    end
  end

endmodule
