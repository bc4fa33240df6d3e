--- a/model/murphi/scoreboard_pipe.m
+++ b/model/murphi/scoreboard_pipe.m
@@ -25,6 +25,11 @@
   -- A bank can be full one cycle sooner after its tag changes. Known to fail.
   SHORT_FILL: false;
 
+  -- With both banks full and the read side idle, the younger bank's answer is
+  -- taken as a wait unless the snapshot holds a wait of the older bank and head
+  -- did not advance in the cycle it was taken. Release 1.1.
+  HOLD_YOUNGER: false;
+
 type
   Group: 0..GROUPS-1;
   Slice: 0..SLICES-1;
@@ -73,6 +78,7 @@
   snap_wait: boolean;
   snap_repeat: boolean;
   sequencer_head: HeadRange;
+  retire_seen: boolean;
 
   read_busy: boolean;
   read_bank: Bank;
@@ -99,6 +105,9 @@
   merge: array [Slot] of array [Slice] of Group;
   next_handoff: HeadRange;
 
+  -- Head that the pair was taken with, for checking only.
+  snap_head: HeadRange;
+
   -- Cycles since head advanced while fewer than two, for a cover point only.
   head_age: 0..1;
 
@@ -199,6 +208,14 @@
   return false;
 end;
 
+-- The hold reads the snapshot registers whether or not the pair is valid, as
+-- the RTL does. They are left undefined after a stale query, where the hold
+-- cannot act, so the checker reports any read of them there.
+function older_bank_waits(): boolean;
+begin
+  return snap_bank = bank_order & snap_wait & !retire_seen;
+end;
+
 procedure clear_tile(var tile: Tile);
 begin
   tile.valid := false;
@@ -240,6 +257,11 @@
   else
     undefine sequencer_head;
   end;
+  if HOLD_YOUNGER then
+    retire_seen := false;
+  else
+    undefine retire_seen;
+  end;
 
   read_busy := false;
   undefine read_bank;
@@ -268,6 +290,7 @@
   undefine retire_group;
 
   next_handoff := 0;
+  undefine snap_head;
   undefine head_age;
 end;
 
@@ -304,6 +327,8 @@
       candidate_next: Bank;
       new_snap_valid: boolean;
       view: HeadRange;
+      younger_held: boolean;
+      older: Bank;
       next_landed: array [Slot] of array [Slice] of boolean;
       next_admitted: array [Slot] of array [Slice] of boolean;
       next_head: HeadRange;
@@ -417,6 +442,21 @@
       end;
     end;
 
+    -- Check the bank order
+    -- The older bank is judged at the head that the pair was taken with.
+    -- bank_order takes a fill only at the end of its cycle, so a candidate that
+    -- completes its fill now is the younger bank.
+    if start then
+      older := BANKS - 1 - candidate;
+      if bank[older].state = Full & !bank[older].decided
+         & (fill_done[candidate] | bank_order = older) then
+        cover bank[older].group >= snap_head + WINDOW
+          "younger bank started while the older bank waits on the window";
+        assert bank[older].group >= snap_head + WINDOW
+          "younger bank started while the older bank is inside the window";
+      end;
+    end;
+
     -- Step the read side
     read_busy_next := start | (read_busy & !read_last);
     if start then
@@ -458,24 +498,34 @@
     if query_fresh & (!decision | KEEP_PAIR) then
       new_snap_valid := query_bank = candidate;
     end;
-    if new_snap_valid then
+    if new_snap_valid | (HOLD_YOUNGER & query_fresh) then
       if HEAD_COPY then
         view := sequencer_head;
       else
         view := head;
       end;
+      younger_held := false;
+      if HOLD_YOUNGER then
+        younger_held := full_view[0] & full_view[1] & !read_busy
+          & query_bank != bank_order & !older_bank_waits();
+      end;
       snap_bank := query_bank;
-      snap_stale := query_group < view;
-      snap_wait := query_group >= view + WINDOW;
+      snap_wait := query_group >= view + WINDOW | younger_held;
+    else
+      undefine snap_bank;
+      undefine snap_wait;
+    end;
+    if new_snap_valid then
+      snap_head := view;
+      snap_stale := query_group < view & !younger_held;
       if !snap_stale & !snap_wait then
         snap_repeat := admitted[query_group % WINDOW][query_slice];
       else
         undefine snap_repeat;
       end;
     else
-      undefine snap_bank;
+      undefine snap_head;
       undefine snap_stale;
-      undefine snap_wait;
       undefine snap_repeat;
     end;
     snap_valid := new_snap_valid;
@@ -531,8 +581,8 @@
         undefine bank[b].decided;
       end;
       if fill_done[b] then
+        -- Keep decided, because a decision can fall in this cycle
         bank[b].state := Full;
-        bank[b].decided := false;
         undefine fill_age;
       end;
       if bank[b].state = Filling then
@@ -617,6 +667,11 @@
       end;
     end;
 
+    -- Register the retire pulse for the hold
+    if HOLD_YOUNGER then
+      retire_seen := retire;
+    end;
+
     -- Issue a reducer read unless a write or the output buffer stalls it
     retire := false;
     undefine retire_group;
