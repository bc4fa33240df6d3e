// Clock gate model for the proofs

module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg enable_latch;

  always @*
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
