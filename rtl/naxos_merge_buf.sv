// Merge buffer

module naxos_merge_buf (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            part_valid,
  input  logic [3:0]      part_row,
  input  logic [3:0]      part_slot,
  input  logic [3:0]      part_slice,
  input  logic [31:0]     part_data,
  input  logic            rd_req,
  input  logic [7:0]      rd_addr,
  output logic            rd_grant,
  output logic [3:0][127:0] rd_data,
  output logic            land_valid,
  output logic [3:0]      land_slot,
  output logic [3:0]      land_slice
);

  // Gate the staging register
  logic stage_clk;

  naxos_clock_gate u_stage_gate (
    .clk_in      (clk),
    .enable      (part_valid | rst),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  // Shift partials into the staging register
  // Rows arrive in order, so after row 4m+3 the register holds rows 4m to 4m+3 with the lowest row in bits 31:0.
  logic [127:0] stage;

  always_ff @(posedge stage_clk) begin
    stage <= {part_data, stage[127:32]};
  end

  // Schedule the macro write
  logic       write_pending;
  logic [3:0] write_macro;
  logic [7:0] write_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_macro   <= '0;
      write_addr    <= '0;
    end else begin
      write_pending <= part_valid & (part_row[1:0] == 2'd3);
      write_macro   <= '0;
      if (part_valid & (part_row[1:0] == 2'd3)) begin
        write_macro[part_row[3:2]] <= 1'b1;
        write_addr                 <= {part_slot, part_slice};
      end
    end
  end

  // Signal the landing after the last macro write
  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid <= 1'b0;
      land_slot  <= '0;
      land_slice <= '0;
    end else begin
      land_valid <= write_pending & write_macro[3];
      land_slot  <= write_addr[7:4];
      land_slice <= write_addr[3:0];
    end
  end

  // Arbitrate the single port
  // A write takes the port, so a reducer read in the same cycle is refused and retried.
  logic [7:0] macro_addr;

  assign rd_grant = rd_req & ~write_pending;
  assign macro_addr = write_pending ? write_addr : rd_addr;

  // Connect the merge macros
  naxos_sram_256x128 u_merge0 (
    .clk   (clk),
    .ce    (rd_grant | write_macro[0]),
    .we    (write_macro[0]),
    .addr  (macro_addr),
    .wdata (stage),
    .rdata (rd_data[0])
  );

  naxos_sram_256x128 u_merge1 (
    .clk   (clk),
    .ce    (rd_grant | write_macro[1]),
    .we    (write_macro[1]),
    .addr  (macro_addr),
    .wdata (stage),
    .rdata (rd_data[1])
  );

  naxos_sram_256x128 u_merge2 (
    .clk   (clk),
    .ce    (rd_grant | write_macro[2]),
    .we    (write_macro[2]),
    .addr  (macro_addr),
    .wdata (stage),
    .rdata (rd_data[2])
  );

  naxos_sram_256x128 u_merge3 (
    .clk   (clk),
    .ce    (rd_grant | write_macro[3]),
    .we    (write_macro[3]),
    .addr  (macro_addr),
    .wdata (stage),
    .rdata (rd_data[3])
  );

  // Check invariants
  logic [3:0] rows_expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_expected <= '0;
    end else if (part_valid) begin
      rows_expected <= part_row + 4'd1;
    end
  end

  // Arm the checks after two successive cycles of reset. A simulation from a random state runs before the
  // reset acts, and the synchronizer can start with a one-cycle pulse that resets only part of the logic.
  logic reset_delayed = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_delayed <= rst;
    reset_seen <= reset_seen | (reset_delayed & rst);
    if (reset_seen && !rst) begin
      assert (!part_valid || (part_row == rows_expected))
        else $error("partial rows out of order");
      assert (!write_pending || ($countones(write_macro) == 1))
        else $error("macro write without exactly one target");
    end
  end

endmodule
