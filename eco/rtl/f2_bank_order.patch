--- a/rtl/naxos_gemv.sv
+++ b/rtl/naxos_gemv.sv
@@ -247,6 +247,7 @@
   logic [3:0]              op_slice;
   logic [15:0]             op_wscale;
   logic [15:0]             op_ascale;
+  logic                    retire;
 
   naxos_tile_seq #(
     .LANES (LANES)
@@ -264,6 +265,7 @@
     .bank_slice     (bank_slice),
     .bank_order     (bank_order),
     .head           (head),
+    .retire         (retire),
     .query_slot     (query_slot),
     .query_slice    (query_slice),
     .query_admitted (query_admitted),
@@ -542,7 +544,6 @@
   );
 
   // Scoreboard
-  logic       retire;
   logic       reduce_start;
   logic [7:0] reduce_group;
   logic       all_retired;
--- a/rtl/naxos_tile_seq.sv
+++ b/rtl/naxos_tile_seq.sv
@@ -16,6 +16,7 @@
   input  logic [1:0][3:0]        bank_slice,
   input  logic                   bank_order,
   input  logic [7:0]             head,
+  input  logic                   retire,
   output logic [3:0]             query_slot,
   output logic [3:0]             query_slice,
   input  logic                   query_admitted,
@@ -76,6 +77,10 @@
   logic       snap_repeat;
   logic       snap_wait;
   logic [8:0] head_distance;
+  logic       query_wait;
+  logic       retire_seen;
+  logic       older_waits;
+  logic       younger_held;
 
   // Read side
   logic       read_busy;
@@ -221,6 +226,19 @@
   // Both the admitted bit and head come from one scoreboard cycle, so a slot that retires and passes to the next
   // group can never look free to a tile of the retired group.
   assign head_distance = {1'b0, query_group} - {1'b0, head};
+  assign query_wait = ~head_distance[8] & (head_distance[7:4] != 4'd0);
+
+  // Hold the younger bank while the older one may be inside the window
+  // With both banks full and neither read, the older bank is asked about in the cycle before the younger one, so
+  // its answer is in the snapshot while the younger one is asked about. That answer counts only if it waits and
+  // head did not advance in the cycle in which it was taken. Otherwise the younger answer is taken as a wait, which
+  // hands the turn back to the older bank.
+  always_ff @(posedge clk) begin
+    retire_seen <= retire;
+  end
+
+  assign older_waits = (snap_bank == bank_order) & snap_wait & ~retire_seen;
+  assign younger_held = full_view[0] & full_view[1] & ~read_busy & (query_bank != bank_order) & ~older_waits;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -242,9 +260,9 @@
       query_fresh <= ~decision;
       snap_bank   <= query_bank;
       snap_valid  <= query_fresh & ~decision & (query_bank == candidate);
-      snap_stale  <= head_distance[8];
+      snap_stale  <= head_distance[8] & ~younger_held;
       snap_repeat <= query_admitted;
-      snap_wait   <= ~head_distance[8] & (head_distance[7:4] != 4'd0);
+      snap_wait   <= query_wait | younger_held;
     end
   end
 
