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
