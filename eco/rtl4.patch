diff -ruN a/rtl/ers_credit.sv b/rtl/ers_credit.sv
--- a/rtl/ers_credit.sv	2026-12-22 20:17:22.885956202 +0000
+++ b/rtl/ers_credit.sv	2026-12-22 20:17:23.049883758 +0000
@@ -84,6 +84,7 @@
   logic [9:0] free_units_clamped;
 
   logic issue_resync;
+  logic open_epoch;
   logic issue_freed;
   logic issue_bypass;
   logic issue;
@@ -265,6 +266,13 @@
   // slots. Drops and initial grants take no slot.
   assign slot_free = ~capture_valid & ~write_valid & ~fifo_almost_full & ~fab_reset & ~reset;
   assign issue_resync = slot_free & (state == STATE_OPEN) & core_ready & old_epoch_empty;
+
+  // Open the epoch from flops alone
+  // The core reset in slot_free can reach the epoch register and the pipeline at different edges, so the epoch
+  // moves without it. In the reset's first cycle it can then take the epoch of a resync that the reset discards,
+  // the same value that the next resync takes.
+  assign open_epoch = ~capture_valid & ~write_valid & ~fifo_almost_full & ~fab_reset & (state == STATE_OPEN)
+    & core_ready & old_epoch_empty;
   assign issue_freed = slot_free & accepting & (queue_used != '0);
   assign issue_bypass = slot_free & freed_accepted & (queue_used == '0);
   assign issue = issue_resync | issue_freed | issue_bypass;
@@ -462,7 +470,7 @@
   always_ff @(posedge clk) begin
     if (epoch_reset) begin
       current_epoch <= 1'b0;
-    end else if (issue_resync) begin
+    end else if (open_epoch) begin
       current_epoch <= next_epoch;
     end
   end
diff -ruN a/rtl/ers_credit_fifo.sv b/rtl/ers_credit_fifo.sv
--- a/rtl/ers_credit_fifo.sv	2026-12-22 20:17:22.885671569 +0000
+++ b/rtl/ers_credit_fifo.sv	2026-12-22 20:17:22.896807159 +0000
@@ -83,6 +83,7 @@
 
   logic fab_flush;
   logic pin_clear;
+  logic epoch_clear;
   logic [POINTER_BITS-1:0] read_pointer_gray;
   logic [POINTER_BITS-1:0] read_pointer;
   logic [POINTER_BITS-1:0] write_pointer_gray_fab;
@@ -160,9 +161,10 @@
 
   // Flush by catching up with the write pointer
   // The flush loads the read pointer, so it takes the fab reset from flops, as the write side
-  // does. The pins are cleared from the fab reset at once.
+  // does. The pins but cr_epoch are cleared from the fab reset at once.
   assign fab_flush = fab_reset_retimed | core_reset_fab;
   assign pin_clear = fab_reset | fab_flush | ~entry_available;
+  assign epoch_clear = fab_flush | ~entry_available;
 
   always_comb begin
     read_pointer_gray_next = read_pointer_gray;
@@ -193,7 +195,6 @@
       cr_drop_cls <= '0;
       cr_drop_count <= '0;
       cr_resync <= 1'b0;
-      cr_epoch <= 1'b0;
     end else begin
       cr_grant_valid <= grant_present;
       cr_grant_src <= grant_present ? read_entry.grant_src : 5'd0;
@@ -204,18 +205,30 @@
       cr_drop_cls <= read_entry.drop_valid ? read_entry.drop_cls : 3'd0;
       cr_drop_count <= read_entry.drop_valid ? read_entry.drop_count : 10'd0;
       cr_resync <= read_entry.resync;
+    end
+  end
+
+  // Clear the epoch from flops alone
+  // Cleared from the fab reset, it could split from cr_resync where the reset reaches the two
+  // near an edge and show a resync with epoch 0. Instead it can show the epoch of a discarded
+  // resync, without cr_resync, in the first edges of a fab reset.
+  always_ff @(posedge fab_clk) begin
+    if (epoch_clear) begin
+      cr_epoch <= 1'b0;
+    end else begin
       cr_epoch <= read_entry.resync & read_entry.epoch;
     end
   end
 
   // Keep the epoch that the next resync carries, the complement of the last one at the pins
   // Only the three resets together clear it, so a resync that a core or fab reset discards
-  // on its way to the pins leaves it as it was.
+  // on its way to the pins leaves it as it was. It follows the pin registers one edge later,
+  // because the fab reset that clears cr_resync can reach it at another edge.
   always_ff @(posedge fab_clk) begin
     if (fab_restart) begin
       next_epoch <= 1'b0;
-    end else if (~pin_clear & read_entry.resync) begin
-      next_epoch <= ~read_entry.epoch;
+    end else if (cr_resync) begin
+      next_epoch <= ~cr_epoch;
     end
   end
 
diff -ruN a/rtl/ers_drain.sv b/rtl/ers_drain.sv
--- a/rtl/ers_drain.sv	2026-12-22 20:17:22.886398441 +0000
+++ b/rtl/ers_drain.sv	2026-12-22 20:17:22.893037220 +0000
@@ -123,6 +123,9 @@
   logic [CLASS_BITS-1:0] second_other_class;
   logic spare_valid;
   logic [CLASS_BITS-1:0] spare_class;
+  logic [CLASS_SLOTS-1:0] eligible_slots;
+  logic start_eligible;
+  logic hold;
   logic [NUM_CLASSES-1:0] charge_hit;
   logic [LENGTH_BITS-1:0] charge_length;
 
@@ -390,6 +393,13 @@
     end
   end
 
+  // Hold the choice while its start waits only for the read slot of its head's bank
+  // The choice would otherwise move in step with write_bank where two heads lie in opposite banks, and nothing
+  // would start. The class must still be eligible, so that the held choice is never older than a fresh one.
+  assign eligible_slots = CLASS_SLOTS'(eligible);
+  assign start_eligible = select_open ? eligible_slots[select_class] : spare_valid & eligible_slots[spare_class];
+  assign hold = ~in_packet & claim_credit & start_eligible & (start_index[UNIT_INDEX_BITS-1] == write_bank);
+
   assign stay = |(CLASS_SLOTS'(eligible & positive) & (CLASS_SLOTS'(1) << turn));
   assign any_eligible = |eligible;
   assign move = ~stay & any_eligible;
@@ -399,6 +409,8 @@
       turn <= '0;
       select_valid <= 1'b0;
       select_class <= '0;
+    end else if (hold) begin
+      select_valid <= select_open;
     end else if (stay) begin
       select_valid <= 1'b1;
       select_class <= turn;
@@ -416,6 +428,8 @@
     if (reset) begin
       spare_valid <= 1'b0;
       spare_class <= '0;
+    end else if (hold) begin
+      spare_valid <= spare_valid;
     end else if (stay) begin
       spare_valid <= first_other != '0;
       spare_class <= first_other_class;
@@ -436,7 +450,7 @@
     always_ff @(posedge clk) begin
       if (reset) begin
         deficit[class_index] <= '0;
-      end else if (move & visited[class_index]) begin
+      end else if (move & visited[class_index] & ~hold) begin
         deficit[class_index] <= turn_deficit[class_index];
       end else begin
         deficit[class_index] <= kept_deficit[class_index];
