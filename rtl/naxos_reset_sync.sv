// Reset synchronizer

module naxos_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  // Keep the active-low level in both flops, so a two-state simulation that starts from zero starts in reset.
  // The pin is sampled as data, which leaves both flops plain scan flops.
  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_n_in;
    sync_n <= meta_n;
  end

  assign rst_out = ~sync_n;

endmodule
