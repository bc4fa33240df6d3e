  // Hold every core reset low for at least two cycles
  // A one-cycle pulse on rst_n resets the result port flop a cycle before the reducer, so a result that is
  // captured in that cycle raises r_valid over an empty output buffer. The interface only allows resets of two
  // cycles or more.
  reg rst_n_last = 1'b0;
  reg rst_n_before = 1'b0;
  always @(posedge clk) begin
    rst_n_last <= rst_n__v;
    rst_n_before <= rst_n_last;
  end
  assign extra_assumed = ~(rst_n_before & ~rst_n_last & rst_n__v);
