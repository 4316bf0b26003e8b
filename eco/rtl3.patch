--- a/rtl/ers_drain.sv
+++ b/rtl/ers_drain.sv
@@ -107,6 +107,9 @@
   logic [NUM_CLASSES-1:0] positive;
   logic [NUM_CLASSES-1:0] turn_positive;
   logic [NUM_CLASSES-1:0] after_turn;
+  logic none_ready;
+  logic [CLASS_BITS-1:0] fallback_turn;
+  logic [CLASS_BITS-1:0] chosen_turn;
   logic select_valid;
   logic [CLASS_BITS-1:0] select_class;
   logic [NUM_CLASSES-1:0] charge_hit;
@@ -311,6 +314,29 @@
     end
   end
 
+  // Take the next class that may start a packet where a quantum leaves every one of them non-positive
+  // Each of them still gets its quantum in that cycle, and tx does not idle while a class may start a packet. The
+  // choice is formed from the early eligible set and only selected by the late test of the round robin's result.
+  always_comb begin
+    logic [NUM_CLASSES-1:0] eligible_later;
+    logic [NUM_CLASSES-1:0] fallback_select;
+    eligible_later = eligible & after_turn;
+    if (eligible_later != '0) begin
+      fallback_select = eligible_later & (~eligible_later + 1'b1);
+    end else begin
+      fallback_select = eligible & (~eligible + 1'b1);
+    end
+    fallback_turn = turn;
+    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
+      if (fallback_select[class_index]) begin
+        fallback_turn = CLASS_BITS'(class_index);
+      end
+    end
+  end
+
+  assign none_ready = ~|(eligible & turn_positive);
+  assign chosen_turn = none_ready ? fallback_turn : next_turn;
+
   assign stay = |(CLASS_SLOTS'(eligible & positive) & (CLASS_SLOTS'(1) << turn));
   assign any_eligible = |eligible;
   assign move = ~stay & any_eligible;
@@ -324,9 +350,9 @@
       select_valid <= 1'b1;
       select_class <= turn;
     end else if (any_eligible) begin
-      turn <= next_turn;
-      select_valid <= next_turn_select != '0;
-      select_class <= next_turn;
+      turn <= chosen_turn;
+      select_valid <= 1'b1;
+      select_class <= chosen_turn;
     end else begin
       select_valid <= 1'b0;
     end
--- a/rtl/ers_credit.sv
+++ b/rtl/ers_credit.sv
@@ -86,11 +86,11 @@
   logic issue_resync;
   logic issue_freed;
   logic issue_bypass;
-  logic issue_drop;
   logic issue;
   logic slot_free;
-  logic drop_slot_taken;
   logic init_write;
+  logic drop_write;
+  logic fifo_written;
   logic init_due;
   logic [2:0] init_wait;
   logic [9:0] init_count;
@@ -231,7 +231,7 @@
   logic drop_push;
 
   assign drop_accepted = drop_valid & (drop_epoch == current_epoch) & accepting;
-  assign drop_pop = (grant_valid | init_write) & (drop_used != '0);
+  assign drop_pop = (grant_valid | init_write | drop_write) & (drop_used != '0);
   assign drop_kept = drop_used - USED_BITS'(drop_pop);
   assign drop_overflow = drop_accepted & (drop_kept == USED_BITS'(QUEUE_DEPTH));
   assign drop_push = drop_accepted & ~drop_overflow;
@@ -262,15 +262,12 @@
   // Issue one event into the pipeline
   // An event reads the memory at issue, writes the FIFO two cycles later and the memory three cycles later.
   // Issues at least two cycles apart, and never three after a memory event, keep the reads off the write
-  // slots. A freed unit can take the slot of a drop-only entry issued one cycle earlier, so that a burst
-  // never starts late, and the drop waits for the next entry. Initial grants take no slot.
+  // slots. Drops and initial grants take no slot.
   assign slot_free = ~capture_valid & ~write_valid & ~fifo_almost_full & ~fab_reset & ~reset;
-  assign drop_slot_taken = capture_valid & ~capture_memory & ~capture_resync & ~write_valid & ~fifo_almost_full & ~fab_reset & ~reset;
   assign issue_resync = slot_free & (state == STATE_OPEN) & core_ready & old_epoch_empty;
-  assign issue_freed = (slot_free | drop_slot_taken) & accepting & (queue_used != '0);
-  assign issue_bypass = (slot_free | drop_slot_taken) & freed_accepted & (queue_used == '0);
-  assign issue_drop = slot_free & accepting & (queue_used == '0) & ~freed_accepted & (drop_used != '0);
-  assign issue = issue_resync | issue_freed | issue_bypass | issue_drop;
+  assign issue_freed = slot_free & accepting & (queue_used != '0);
+  assign issue_bypass = slot_free & freed_accepted & (queue_used == '0);
+  assign issue = issue_resync | issue_freed | issue_bypass;
 
   always_comb begin
     issue_src = queue_src[0];
@@ -319,7 +316,7 @@
     if (reset | fab_reset) begin
       grant_valid <= 1'b0;
     end else begin
-      grant_valid <= capture_valid & ~(drop_slot_taken & (issue_freed | issue_bypass));
+      grant_valid <= capture_valid;
     end
   end
 
@@ -353,11 +350,26 @@
   assign init_count = init_grant_slots[init_vc[2:0]*10 +: 10];
   assign init_write = (state == STATE_INIT) & init_due & ~grant_valid & ~fifo_almost_full & ~fab_reset & ~reset;
 
+  // Write a waiting drop return in an entry of its own
+  // It takes a cycle with no pipeline entry and no initial grant after a cycle with no write at all. A queued
+  // drop then leaves within two cycles, and the FIFO's write rate stays at three entries in four cycles, below
+  // its read rate.
+  always_ff @(posedge clk) begin
+    if (reset | fab_reset) begin
+      fifo_written <= 1'b0;
+    end else begin
+      fifo_written <= fifo_write;
+    end
+  end
+
+  assign drop_write = (drop_used != '0) & ~grant_valid & ~((state == STATE_INIT) & init_due) & ~fifo_written
+    & ~fifo_almost_full & ~fab_reset & ~reset;
+
   // Write the FIFO entry with both lanes
   // Lane 0 is marked valid before its count is known, and the FIFO drops a count of 0 at its output.
-  assign pipeline_write = grant_valid & (grant_memory | grant_resync | (drop_used != '0));
-  assign fifo_write = pipeline_write | init_write;
-  assign fifo_grant_valid = init_write | grant_memory;
+  assign pipeline_write = grant_valid;
+  assign fifo_write = pipeline_write | init_write | drop_write;
+  assign fifo_grant_valid = init_write | (grant_valid & grant_memory);
   assign fifo_grant_src = init_write ? init_vc[7:3] : grant_src;
   assign fifo_grant_cls = init_write ? init_vc[2:0] : grant_cls;
   assign fifo_grant_count = init_write ? init_count : grant_count;
@@ -365,7 +377,7 @@
   assign fifo_drop_src = drop_queue_src[0];
   assign fifo_drop_cls = drop_queue_cls[0];
   assign fifo_drop_count = 10'(drop_queue_units[0]);
-  assign fifo_resync = grant_resync & ~init_write;
+  assign fifo_resync = grant_valid & grant_resync;
   assign fifo_epoch = current_epoch;
 
   // Write the updated record back
@@ -608,4 +620,8 @@
   assert property (@(posedge clk) disable iff (reset | fab_reset) pipeline_write |=> ~pipeline_write);
   assert property (@(posedge clk) disable iff (reset | fab_reset) ~(pipeline_write & init_write));
 
+  // Check that a queued drop return never waits two cycles in a row
+  assert property (@(posedge clk) disable iff (reset | fab_reset) (drop_used != '0) & ~drop_pop |=> drop_pop)
+    else $error("drop return waits past its write slot");
+
 endmodule
