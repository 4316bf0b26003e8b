diff -ruN a/rtl/ers_credit_fifo.sv b/rtl/ers_credit_fifo.sv
--- a/rtl/ers_credit_fifo.sv	2026-12-22 18:58:02.833322781 +0000
+++ b/rtl/ers_credit_fifo.sv	2026-12-22 18:58:41.223856228 +0000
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
 
