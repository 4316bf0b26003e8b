diff -ruN a/rtl/ers_drain.sv b/rtl/ers_drain.sv
--- a/rtl/ers_drain.sv	2026-12-22 18:52:36.023165181 +0000
+++ b/rtl/ers_drain.sv	2026-12-22 19:08:44.584624290 +0000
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
