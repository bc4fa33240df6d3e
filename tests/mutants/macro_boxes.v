// SRAM boxes for the proofs

(* blackbox *)
module fakeram7_64x21 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [5:0]  addr_in,
  input  [20:0] wd_in,
  output [20:0] rd_out
);
endmodule

(* blackbox *)
module fakeram7_64x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [5:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);
endmodule
