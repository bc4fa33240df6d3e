// Four-state reset check with SRAM clock enables

`timescale 1ns/1ps

module four_state_gates_tb;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic w_valid = 1'b0;
  logic [255:0] w_data = '0;
  logic [15:0] w_scale = '0;
  logic [11:0] w_tag = '0;
  logic a_valid = 1'b0;
  logic [127:0] a_data = '0;
  logic [7:0] a_scale = '0;
  logic r_ready = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire w_ready;
  wire a_ready;
  wire r_valid;
  wire [127:0] r_data;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [7:0] scan_out;
  int unsigned failures = 0;
  int unsigned gate_failures = 0;
  int unsigned samples = 0;
  bit skip_reset;

  naxos_gemv dut (.*);

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Enables of the clock gates in the SRAM wrappers
  localparam int GATES = 10;
  localparam string GATE_NAMES [GATES] = '{
    "u_bank0", "u_bank1", "u_bank0_scale", "u_bank1_scale",
    "u_act_loader.u_act0", "u_act_loader.u_act1",
    "u_merge_buf.u_merge0", "u_merge_buf.u_merge1", "u_merge_buf.u_merge2", "u_merge_buf.u_merge3"
  };
  wire [GATES-1:0] gate_enables = {
    dut.u_merge_buf.u_merge3.u_clock_gate.enable,
    dut.u_merge_buf.u_merge2.u_clock_gate.enable,
    dut.u_merge_buf.u_merge1.u_clock_gate.enable,
    dut.u_merge_buf.u_merge0.u_clock_gate.enable,
    dut.u_act_loader.u_act1.u_clock_gate.enable,
    dut.u_act_loader.u_act0.u_clock_gate.enable,
    dut.u_bank1_scale.u_clock_gate.enable,
    dut.u_bank0_scale.u_clock_gate.enable,
    dut.u_bank1.u_clock_gate.enable,
    dut.u_bank0.u_clock_gate.enable
  };

  // Check the control outputs and the gate enables once the resets have acted
  task automatic check_controls(input string phase);
    logic [4:0] controls;
    controls = {w_ready, a_ready, r_valid, apb_ready, apb_slverr};
    samples++;
    if ($isunknown(controls)) begin
      failures++;
      if (failures <= 10)
        $display("four-state: %s at %.1f ns: w_ready=%b a_ready=%b r_valid=%b apb_ready=%b apb_slverr=%b",
                 phase, $realtime, w_ready, a_ready, r_valid, apb_ready, apb_slverr);
    end
    if ($isunknown(gate_enables)) begin
      gate_failures++;
      if (gate_failures <= 10)
        for (int gate = 0; gate < GATES; gate++)
          if ($isunknown(gate_enables[gate]))
            $display("four-state: %s at %.1f ns: clock gate enable of %s is %b",
                     phase, $realtime, GATE_NAMES[gate], gate_enables[gate]);
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      presetn = 1'b1;
      $display("four-state: resets held inactive, so this run must fail");
    end

    // Hold both resets for three APB periods
    $display("four-state: resets asserted");
    repeat (30) @(posedge clk);
    repeat (4) @(posedge pclk);
    repeat (4) begin
      @(negedge pclk);
      check_controls("in reset");
    end

    // Release and watch the idle block
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("four-state: resets released");
    repeat (200) begin
      @(negedge clk);
      check_controls("after reset");
    end

    // Read the ID register once, so the APB outputs are seen through an access
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_addr <= 12'h000;
    @(posedge pclk);
    apb_enable <= 1'b1;
    repeat (3) begin
      @(negedge pclk);
      check_controls("APB read");
    end
    @(posedge pclk);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    repeat (20) begin
      @(negedge clk);
      check_controls("after access");
    end

    $display("four-state: %0d samples, %0d with an unknown control output, %0d with an unknown SRAM clock enable",
             samples, failures, gate_failures);
    if (failures == 0 && gate_failures == 0 && samples > 0)
      $display("1 passed, 0 failed");
    else begin
      $display("0 passed, 1 failed");
      $fatal(1, "four-state: control outputs or SRAM clock enables unknown after reset");
    end
    $finish;
  end
endmodule
