--- a/rtl/naxos_apb_regs.sv
+++ b/rtl/naxos_apb_regs.sv
@@ -129,6 +129,7 @@
   logic status_ready;
   logic core_idle_seen;
   logic core_idle;
+  logic job_unowned;
   logic start_write;
   logic start_accept;
 
@@ -152,23 +153,27 @@
   // Run the start and reset handshakes
   // The end of a job must be seen in two successive cycles. The reset flag can then lag the falling
   // acknowledge and busy levels by one synchronizer cycle and is still taken as an abort.
+  // A job that is busy in the core but was neither requested nor running here, because an APB reset cleared both,
+  // is marked unowned, so that a core reset that ends it is still reported as an abort.
   always_ff @(posedge pclk) begin
     if (prst) begin
       job_requested  <= 1'b0;
       job_running    <= 1'b0;
+      job_unowned    <= 1'b0;
       status_done    <= 1'b0;
       status_aborted <= 1'b0;
       rst_ack        <= 1'b0;
       core_idle_seen <= 1'b0;
     end else begin
       core_idle_seen <= core_idle;
+      job_unowned    <= (p_job_busy & ~job_requested & ~job_running) | (job_unowned & ~(core_idle & core_idle_seen));
       if (p_core_rst_flag & ~rst_ack) begin
         rst_ack <= 1'b1;
       end else if (~p_core_rst_flag & rst_ack) begin
         rst_ack <= 1'b0;
       end
       if (p_core_rst_flag) begin
-        if (job_requested | job_running) begin
+        if (job_requested | job_running | job_unowned) begin
           status_aborted <= 1'b1;
         end
         job_requested <= 1'b0;
