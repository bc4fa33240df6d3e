// Two-flop synchronizer

module naxos_sync #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= {WIDTH{RESET_VALUE}};
      q    <= {WIDTH{RESET_VALUE}};
    end else begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
