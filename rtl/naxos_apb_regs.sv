// APB registers and job control

module naxos_apb_regs #(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        prst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        job_start,
  output logic        job_busy,
  output logic [3:0]  job_slices_m1,
  output logic [7:0]  job_groups_m1,
  input  logic        job_done,
  input  logic        err_range,
  input  logic        err_repeat,
  input  logic        err_stale
);

  localparam logic [9:0] ADDR_ID     = 10'h000;
  localparam logic [9:0] ADDR_CFG    = 10'h001;
  localparam logic [9:0] ADDR_CTRL   = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_ERROR  = 10'h004;

  // Handshake levels between the domains
  logic       start_req;
  logic       start_ack;
  logic       core_rst_flag;
  logic       rst_ack;
  logic       core_accepting;
  logic [2:0] err_req;
  logic [2:0] err_ack;

  // Synchronize into the APB domain
  // Synchronizers are not reset, so that after a reset of one domain its logic sees the true level of the other
  // domain from the first cycle on. A reset value would pose as a fresh request or a withdrawn one.
  logic       p_start_ack;
  logic       p_job_busy;
  logic       p_core_rst_flag;
  logic       p_core_accepting;
  logic [2:0] p_err_req;

  naxos_sync #(.WIDTH(7)) u_to_apb (
    .clk (pclk),
    .rst (1'b0),
    .d   ({err_req, core_accepting, core_rst_flag, job_busy, start_ack}),
    .q   ({p_err_req, p_core_accepting, p_core_rst_flag, p_job_busy, p_start_ack})
  );

  // Synchronize into the core domain
  logic       c_start_req;
  logic       c_rst_ack;
  logic [2:0] c_err_ack;

  naxos_sync #(.WIDTH(5)) u_to_core (
    .clk (clk),
    .rst (1'b0),
    .d   ({err_ack, rst_ack, start_req}),
    .q   ({c_err_ack, c_rst_ack, c_start_req})
  );

  // Decode the access
  // The access phase waits one cycle, so every response register is loaded in that cycle and ready follows it.
  logic       access_wait;
  logic [9:0] word_addr;
  logic       addr_known;

  assign access_wait = apb_sel & apb_enable & ~apb_ready;
  assign word_addr = apb_addr[11:2];
  assign addr_known = (word_addr <= ADDR_ERROR);

  logic write_cfg;
  logic write_ctrl;
  logic write_error;

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_ready   <= 1'b0;
      apb_slverr  <= 1'b0;
      write_cfg   <= 1'b0;
      write_ctrl  <= 1'b0;
      write_error <= 1'b0;
    end else begin
      apb_ready   <= access_wait;
      apb_slverr  <= access_wait & ~addr_known;
      write_cfg   <= access_wait & apb_write & (word_addr == ADDR_CFG);
      write_ctrl  <= access_wait & apb_write & (word_addr == ADDR_CTRL);
      write_error <= access_wait & apb_write & (word_addr == ADDR_ERROR);
    end
  end

  // Write the configuration register
  logic       cfg_clk;
  logic [3:0] cfg_slices_m1;
  logic [7:0] cfg_groups_m1;

  naxos_clock_gate u_cfg_gate (
    .clk_in      (pclk),
    .enable      (write_cfg | prst),
    .test_enable (scan_en),
    .clk_out     (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (prst) begin
      cfg_slices_m1 <= '0;
      cfg_groups_m1 <= '0;
    end else begin
      cfg_slices_m1 <= apb_wdata[3:0];
      cfg_groups_m1 <= apb_wdata[15:8];
    end
  end

  // Track the job on the APB side
  logic job_requested;
  logic job_running;
  logic status_done;
  logic status_aborted;
  logic status_ready;
  logic core_idle_seen;
  logic core_idle;
  logic start_write;
  logic start_accept;

  assign status_ready = ~job_requested & ~job_running & ~p_core_rst_flag & ~rst_ack & p_core_accepting;
  assign start_write = write_ctrl & apb_wdata[0];
  assign start_accept = start_write & status_ready;
  assign core_idle = ~p_start_ack & ~p_job_busy;

  // Hold the configuration for the core
  // The held copy has no reset, so an APB reset cannot change it while the core may still take the request.
  logic [3:0] hold_slices_m1;
  logic [7:0] hold_groups_m1;

  always_ff @(posedge pclk) begin
    if (start_accept) begin
      hold_slices_m1 <= cfg_slices_m1;
      hold_groups_m1 <= cfg_groups_m1;
    end
  end

  // Run the start and reset handshakes
  // The end of a job must be seen in two successive cycles. The reset flag can then lag the falling
  // acknowledge and busy levels by one synchronizer cycle and is still taken as an abort.
  always_ff @(posedge pclk) begin
    if (prst) begin
      job_requested  <= 1'b0;
      job_running    <= 1'b0;
      status_done    <= 1'b0;
      status_aborted <= 1'b0;
      rst_ack        <= 1'b0;
      core_idle_seen <= 1'b0;
    end else begin
      core_idle_seen <= core_idle;
      if (p_core_rst_flag & ~rst_ack) begin
        rst_ack <= 1'b1;
      end else if (~p_core_rst_flag & rst_ack) begin
        rst_ack <= 1'b0;
      end
      if (p_core_rst_flag) begin
        if (job_requested | job_running) begin
          status_aborted <= 1'b1;
        end
        job_requested <= 1'b0;
        job_running   <= 1'b0;
      end else if (start_accept) begin
        job_requested  <= 1'b1;
        status_done    <= 1'b0;
        status_aborted <= 1'b0;
      end else if (job_requested & p_start_ack) begin
        job_requested <= 1'b0;
        job_running   <= 1'b1;
      end else if (job_running & core_idle & core_idle_seen) begin
        job_running <= 1'b0;
        status_done <= 1'b1;
      end
    end
  end

  assign start_req = job_requested;

  // Take error events on the APB side
  // A request seen before the first low level after an APB reset is acknowledged without setting its bit.
  logic [2:0] err_armed;
  logic [3:0] error_bits;
  logic [2:0] err_set;

  assign err_set = p_err_req & ~err_ack & err_armed;

  always_ff @(posedge pclk) begin
    if (prst) begin
      err_ack   <= '0;
      err_armed <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (p_err_req[k] & ~err_ack[k]) begin
          err_ack[k] <= 1'b1;
        end else if (~p_err_req[k] & err_ack[k]) begin
          err_ack[k] <= 1'b0;
        end
        if (~p_err_req[k]) begin
          err_armed[k] <= 1'b1;
        end
      end
    end
  end

  // Update the sticky error bits
  // A new event in the cycle of a clearing write wins, so no event is lost.
  logic [3:0] error_clear;
  logic [3:0] error_set;

  assign error_clear = write_error ? apb_wdata[3:0] : 4'd0;
  assign error_set = {start_write & ~status_ready, err_set};

  always_ff @(posedge pclk) begin
    if (prst) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // Read back
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word_addr)
      ADDR_ID: begin
        read_value = {16'h4E47, 8'h01, 8'(LANES)};
      end
      ADDR_CFG: begin
        read_value = {16'd0, cfg_groups_m1, 4'd0, cfg_slices_m1};
      end
      ADDR_STATUS: begin
        read_value[0] = status_ready;
        read_value[1] = job_requested | job_running | p_job_busy;
        read_value[2] = status_done;
        read_value[3] = status_aborted;
        read_value[4] = p_core_rst_flag | rst_ack;
      end
      ADDR_ERROR: begin
        read_value[3:0] = error_bits;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_rdata <= '0;
    end else begin
      apb_rdata <= (access_wait & ~apb_write) ? read_value : 32'd0;
    end
  end

  // Clear the reset flag and arm the core
  // After a core reset no request is taken until the flag is acknowledged, the acknowledge is low again and
  // the start request has been seen low.
  logic armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_rst_flag <= 1'b1;
      armed         <= 1'b0;
    end else begin
      if (c_rst_ack) begin
        core_rst_flag <= 1'b0;
      end
      if (~core_rst_flag & ~c_rst_ack & ~c_start_req) begin
        armed <= 1'b1;
      end
    end
  end

  // Accept a start
  logic start_take;

  assign start_take = armed & ~job_busy & ~start_ack & c_start_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ack      <= 1'b0;
      job_busy       <= 1'b0;
      job_start      <= 1'b0;
      job_slices_m1  <= '0;
      job_groups_m1  <= '0;
      core_accepting <= 1'b0;
    end else begin
      job_start      <= start_take;
      core_accepting <= armed & ~job_busy & ~start_ack;
      if (start_take) begin
        start_ack     <= 1'b1;
        job_busy      <= 1'b1;
        job_slices_m1 <= hold_slices_m1;
        job_groups_m1 <= hold_groups_m1;
      end else begin
        if (start_ack & ~c_start_req) begin
          start_ack <= 1'b0;
        end
        if (job_done) begin
          job_busy <= 1'b0;
        end
      end
    end
  end

  // Raise error requests
  // An event that meets a handshake in progress waits in the pending bit, and events that meet each other merge.
  logic [2:0] err_event;
  logic [2:0] err_pending;

  assign err_event = {err_stale, err_repeat, err_range};

  always_ff @(posedge clk) begin
    if (rst) begin
      err_req     <= '0;
      err_pending <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (err_req[k]) begin
          err_req[k]     <= ~c_err_ack[k];
          err_pending[k] <= err_pending[k] | err_event[k];
        end else if (~c_err_ack[k] & (err_pending[k] | err_event[k])) begin
          err_req[k]     <= 1'b1;
          err_pending[k] <= 1'b0;
        end else begin
          err_pending[k] <= err_pending[k] | err_event[k];
        end
      end
    end
  end

  // Check invariants
  // Arm the checks of each domain after two successive cycles of its reset. A simulation from a random state runs
  // before the reset acts, and a synchronizer can start with a one-cycle pulse.
  logic apb_reset_delayed = 1'b0;
  logic apb_reset_seen = 1'b0;
  logic core_reset_delayed = 1'b0;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge pclk) begin
    apb_reset_delayed <= prst;
    apb_reset_seen <= apb_reset_seen | (apb_reset_delayed & prst);
    if (apb_reset_seen && !prst) begin
      assert (!(apb_ready & access_wait))
        else $error("APB ready held for more than one cycle");
      assert (!(job_requested & job_running))
        else $error("APB job state both requested and running");
    end
  end

  always_ff @(posedge clk) begin
    core_reset_delayed <= rst;
    core_reset_seen <= core_reset_seen | (core_reset_delayed & rst);
    if (core_reset_seen && !rst) begin
      assert (!(job_start & job_done))
        else $error("job done in its start cycle");
      assert (!job_done || job_busy)
        else $error("job done without a running job");
      assert (!start_take || !core_rst_flag)
        else $error("start taken before the reset flag was acknowledged");
    end
  end

endmodule
