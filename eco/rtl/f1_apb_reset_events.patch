--- a/rtl/naxos_apb_regs.sv
+++ b/rtl/naxos_apb_regs.sv
@@ -69,6 +69,18 @@
     .q   ({c_err_ack, c_rst_ack, c_start_req})
   );
 
+  // Bring the APB reset level into the core domain
+  // While it is seen, the core discards its error events, so that no event raised before presetn rises is
+  // reported after the release.
+  logic c_prst;
+
+  naxos_sync #(.WIDTH(1)) u_reset_to_core (
+    .clk (clk),
+    .rst (1'b0),
+    .d   (prst),
+    .q   (c_prst)
+  );
+
   // Decode the access
   // The access phase waits one cycle, so every response register is loaded in that cycle and ready follows it.
   logic       access_wait;
@@ -320,6 +332,8 @@
 
   // Raise error requests
   // An event that meets a handshake in progress waits in the pending bit, and events that meet each other merge.
+  // A pending event is dropped while the APB reset is seen, because the APB side would take it as new once it has
+  // re-armed.
   logic [2:0] err_event;
   logic [2:0] err_pending;
 
@@ -333,12 +347,12 @@
       for (int k = 0; k < 3; k++) begin
         if (err_req[k]) begin
           err_req[k]     <= ~c_err_ack[k];
-          err_pending[k] <= err_pending[k] | err_event[k];
+          err_pending[k] <= (err_pending[k] | err_event[k]) & ~c_prst;
         end else if (~c_err_ack[k] & (err_pending[k] | err_event[k])) begin
           err_req[k]     <= 1'b1;
           err_pending[k] <= 1'b0;
         end else begin
-          err_pending[k] <= err_pending[k] | err_event[k];
+          err_pending[k] <= (err_pending[k] | err_event[k]) & ~c_prst;
         end
       end
     end
