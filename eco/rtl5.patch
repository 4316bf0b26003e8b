diff -ruN a/rtl/ers_admission.sv b/rtl/ers_admission.sv
--- a/rtl/ers_admission.sv	2026-12-22 23:09:16.673094112 +0000
+++ b/rtl/ers_admission.sv	2026-12-22 23:09:38.859836698 +0000
@@ -159,8 +159,21 @@
   assign decision_stall = deciding & packet_lossless & ~fits_free & ~(~first_cycle & late_seen);
   assign decision_valid = deciding & ~decision_stall;
 
+  // Shift mode leaves scan data in the registers, which hold functional state again only after
+  // the core reset, so the checks stay off from shift mode to a clk edge with reset at 1.
+  // Nothing but the checks reads this flag, and synthesis removes it.
+  logic after_scan;
+
+  always_ff @(posedge clk) begin
+    if (scan_mode) begin
+      after_scan <= 1'b1;
+    end else if (reset) begin
+      after_scan <= 1'b0;
+    end
+  end
+
   // Check the two-cycle loop: a lossy packet is decided, and its class counted, in the cycle after its SOP is taken
-  assert property (@(posedge clk) disable iff (reset | scan_mode) deciding & ~packet_lossless |-> first_cycle & decision_valid)
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan) deciding & ~packet_lossless |-> first_cycle & decision_valid)
     else $error("lossy admission decision later than the cycle after its SOP");
   assign decision_admit = packet_lossless | packet_fits_lossy;
   assign decision_keep = decision_valid & decision_admit & ~late;
diff -ruN a/rtl/ers_credit.sv b/rtl/ers_credit.sv
--- a/rtl/ers_credit.sv	2026-12-22 23:09:16.673655655 +0000
+++ b/rtl/ers_credit.sv	2026-12-22 23:09:38.862685259 +0000
@@ -566,9 +566,22 @@
   assign resync_wait = ~reset & (state != STATE_INIT) & (state != STATE_RUN);
   assign init_done = ~reset & (state == STATE_RUN);
 
+  // Shift mode leaves scan data in the registers, which hold functional state again only after
+  // the core reset, so the checks stay off from shift mode to a clk edge with reset at 1.
+  // Nothing but the checks reads this flag, and synthesis removes it.
+  logic after_scan;
+
+  always_ff @(posedge clk) begin
+    if (scan_mode) begin
+      after_scan <= 1'b1;
+    end else if (reset) begin
+      after_scan <= 1'b0;
+    end
+  end
+
   // Check that no event is lost
   always_ff @(posedge clk) begin
-    if (!reset && !scan_mode) begin
+    if (!reset && !scan_mode && !after_scan) begin
       assert (!queue_overflow) else $error("freed-unit queue overflow");
       assert (!drop_overflow) else $error("drop queue overflow");
     end
@@ -614,23 +627,23 @@
   end
 
   // Check that the initial grants follow each other within their bound
-  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode)
+  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode | after_scan)
     (state == STATE_INIT) |-> (init_gap <= 8'(INIT_GAP_BOUND)));
 
   // Check the grant bound from the freed unit to the FIFO write
   // A batch that still waits must issue in time for the two pipeline stages after it.
-  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode)
+  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode | after_scan)
     (queue_used != '0) |-> (queue_age[0] <= 8'(GRANT_BOUND - 2)));
-  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode)
+  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode | after_scan)
     (grant_valid & grant_memory) |-> (grant_age <= 8'(GRANT_BOUND)));
 
   // Check that the pipeline writes the FIFO at most every second cycle, and that an initial
   // grant never shares a cycle with it
-  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode) pipeline_write |=> ~pipeline_write);
-  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode) ~(pipeline_write & init_write));
+  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode | after_scan) pipeline_write |=> ~pipeline_write);
+  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode | after_scan) ~(pipeline_write & init_write));
 
   // Check that a queued drop return never waits two cycles in a row
-  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode) (drop_used != '0) & ~drop_pop |=> drop_pop)
+  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode | after_scan) (drop_used != '0) & ~drop_pop |=> drop_pop)
     else $error("drop return waits past its write slot");
 
 endmodule
diff -ruN a/rtl/ers_credit_fifo.sv b/rtl/ers_credit_fifo.sv
--- a/rtl/ers_credit_fifo.sv	2026-12-22 23:09:16.673190743 +0000
+++ b/rtl/ers_credit_fifo.sv	2026-12-22 23:09:38.863233628 +0000
@@ -241,9 +241,22 @@
     .sync_out(next_epoch_core)
   );
 
+  // Shift mode leaves scan data in the registers, which hold functional state again only after
+  // the write side's clear, so the checks stay off from shift mode to a core_clk edge with core_clear at 1.
+  // Nothing but the checks reads this flag, and synthesis removes it.
+  logic core_after_scan;
+
+  always_ff @(posedge core_clk) begin
+    if (scan_mode) begin
+      core_after_scan <= 1'b1;
+    end else if (core_clear) begin
+      core_after_scan <= 1'b0;
+    end
+  end
+
   // Check the write side
   always_ff @(posedge core_clk) begin
-    if (!core_clear && !scan_mode) begin
+    if (!core_clear && !scan_mode && !core_after_scan) begin
       assert (!(write_accepted && used_entries == POINTER_BITS'(DEPTH)))
         else $error("credit FIFO overflow");
     end
@@ -272,9 +285,22 @@
     end
   end
 
+  // Shift mode leaves scan data in the registers, which hold functional state again only after
+  // the fab reset, so the checks stay off from shift mode to a fab_clk edge with fab_reset at 1.
+  // Nothing but the checks reads this flag, and synthesis removes it.
+  logic fab_after_scan;
+
+  always_ff @(posedge fab_clk) begin
+    if (scan_mode) begin
+      fab_after_scan <= 1'b1;
+    end else if (fab_reset) begin
+      fab_after_scan <= 1'b0;
+    end
+  end
+
   // Check that the oldest entry reaches the pins within six fab edges of its write
   // The pins load it at the edge after its read, so it may wait five edges here.
-  assert property (@(posedge fab_clk) disable iff (fab_reset | fab_flush | scan_mode)
+  assert property (@(posedge fab_clk) disable iff (fab_reset | fab_flush | scan_mode | fab_after_scan)
     (entries_seen != '0) |-> (entry_edges[read_pointer[INDEX_BITS-1:0]] < 8'(PIN_BOUND)));
 
 endmodule
diff -ruN a/rtl/ers_drain.sv b/rtl/ers_drain.sv
--- a/rtl/ers_drain.sv	2026-12-22 23:09:16.673041072 +0000
+++ b/rtl/ers_drain.sv	2026-12-22 23:09:38.860371591 +0000
@@ -443,9 +443,22 @@
     end
   end
 
+  // Shift mode leaves scan data in the registers, which hold functional state again only after
+  // the core reset, so the checks stay off from shift mode to a clk edge with reset at 1.
+  // Nothing but the checks reads this flag, and synthesis removes it.
+  logic after_scan;
+
+  always_ff @(posedge clk) begin
+    if (scan_mode) begin
+      after_scan <= 1'b1;
+    end else if (reset) begin
+      after_scan <= 1'b0;
+    end
+  end
+
   // Check that a selected class whose queue holds a packet is the one that starts
-  assert property (@(posedge clk) disable iff (reset | scan_mode) select_open & ~in_packet |-> start_class == select_class);
-  assert property (@(posedge clk) disable iff (reset | scan_mode) spare_valid |-> ~select_valid | (spare_class != select_class));
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan) select_open & ~in_packet |-> start_class == select_class);
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan) spare_valid |-> ~select_valid | (spare_class != select_class));
 
   for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_deficit
     always_ff @(posedge clk) begin
diff -ruN a/rtl/ers_egress.sv b/rtl/ers_egress.sv
--- a/rtl/ers_egress.sv	2026-12-22 23:09:16.673334553 +0000
+++ b/rtl/ers_egress.sv	2026-12-22 23:09:38.860634975 +0000
@@ -213,7 +213,20 @@
     count_sent_cls <= tx_cls;
   end
 
+  // Shift mode leaves scan data in the registers, which hold functional state again only after
+  // the core reset, so the checks stay off from shift mode to a clk edge with reset at 1.
+  // Nothing but the checks reads this flag, and synthesis removes it.
+  logic after_scan;
+
+  always_ff @(posedge clk) begin
+    if (scan_mode) begin
+      after_scan <= 1'b1;
+    end else if (reset) begin
+      after_scan <= 1'b0;
+    end
+  end
+
   // Check that the drain never overruns the FIFO
-  assert property (@(posedge clk) disable iff (reset | scan_mode) push |-> ((count < (POINTER_BITS + 1)'(FIFO_UNITS)) | pop));
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan) push |-> ((count < (POINTER_BITS + 1)'(FIFO_UNITS)) | pop));
 
 endmodule
diff -ruN a/rtl/ers_free_list.sv b/rtl/ers_free_list.sv
--- a/rtl/ers_free_list.sv	2026-12-22 23:09:16.673239414 +0000
+++ b/rtl/ers_free_list.sv	2026-12-22 23:09:38.860842834 +0000
@@ -122,7 +122,20 @@
     end
   end
 
+  // Shift mode leaves scan data in the registers, which hold functional state again only after
+  // the core reset, so the checks stay off from shift mode to a clk edge with reset at 1.
+  // Nothing but the checks reads this flag, and synthesis removes it.
+  logic after_scan;
+
+  always_ff @(posedge clk) begin
+    if (scan_mode) begin
+      after_scan <= 1'b1;
+    end else if (reset) begin
+      after_scan <= 1'b0;
+    end
+  end
+
   // Check that an allocation always finds a unit
-  assert property (@(posedge clk) disable iff (reset | scan_mode) alloc_commit |-> candidate_valid[chosen_bank]);
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan) alloc_commit |-> candidate_valid[chosen_bank]);
 
 endmodule
diff -ruN a/rtl/ers_ingress.sv b/rtl/ers_ingress.sv
--- a/rtl/ers_ingress.sv	2026-12-22 23:09:16.673280521 +0000
+++ b/rtl/ers_ingress.sv	2026-12-22 23:09:38.861140272 +0000
@@ -185,7 +185,20 @@
     end
   end
 
-  assert property (@(posedge clk) disable iff (reset | scan_mode) rx_fire |-> (rx_sop == expect_sop) & (rx_eop == eop_offered))
+  // Shift mode leaves scan data in the registers, which hold functional state again only after
+  // the core reset, so the checks stay off from shift mode to a clk edge with reset at 1.
+  // Nothing but the checks reads this flag, and synthesis removes it.
+  logic after_scan;
+
+  always_ff @(posedge clk) begin
+    if (scan_mode) begin
+      after_scan <= 1'b1;
+    end else if (reset) begin
+      after_scan <= 1'b0;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan) rx_fire |-> (rx_sop == expect_sop) & (rx_eop == eop_offered))
     else $error("rx beat flags disagree with the length of its packet");
 
   // Refuse a beat that starts a packet while the release queue lacks room for its SOP
@@ -391,6 +404,6 @@
   assign packet_tail_content = (packet_units == 8'd1) ? {2'd0, packet_lossless, packet_epoch, packet_source, packet_length} : '0;
 
   // Check that allocations never meet
-  assert property (@(posedge clk) disable iff (reset | scan_mode) ~(decision_alloc & follow_alloc));
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan) ~(decision_alloc & follow_alloc));
 
 endmodule
diff -ruN a/rtl/ers_link.sv b/rtl/ers_link.sv
--- a/rtl/ers_link.sv	2026-12-22 23:09:16.673712872 +0000
+++ b/rtl/ers_link.sv	2026-12-22 23:09:38.861617647 +0000
@@ -511,9 +511,22 @@
     .read_data(memory_read_data[1])
   );
 
+  // Shift mode leaves scan data in the registers, which hold functional state again only after
+  // the core reset, so the checks stay off from shift mode to a clk edge with reset at 1.
+  // Nothing but the checks reads this flag, and synthesis removes it.
+  logic after_scan;
+
+  always_ff @(posedge clk) begin
+    if (scan_mode) begin
+      after_scan <= 1'b1;
+    end else if (reset) begin
+      after_scan <= 1'b0;
+    end
+  end
+
   // Check the slot rules
-  assert property (@(posedge clk) disable iff (reset | scan_mode) drain_read_valid |-> drain_claim);
-  assert property (@(posedge clk) disable iff (reset | scan_mode) drain_read_valid |-> (drain_read_index[UNIT_INDEX_BITS-1] != write_bank));
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan) drain_read_valid |-> drain_claim);
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan) drain_read_valid |-> (drain_read_index[UNIT_INDEX_BITS-1] != write_bank));
 
   // Remember the batch that arrived and the packet head appended in the last cycle
   logic arrived_valid;
@@ -541,11 +554,11 @@
   // write comes at least a cycle after the EOP transfer on rx_. No item is appended in the cycle after its batch
   // arrives, and no packet's head is read in the cycle of its append or the next, so no unit is read earlier than
   // 5 cycles after its release or 6 cycles after the EOP transfer.
-  assert property (@(posedge clk) disable iff (reset | scan_mode)
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan)
     item_done |-> ~(arrived_valid & (arrived_pointer == batch_read_pointer)));
-  assert property (@(posedge clk) disable iff (reset | scan_mode)
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan)
     drain_read_valid |-> ~(item_done & (drain_read_index == release_head)));
-  assert property (@(posedge clk) disable iff (reset | scan_mode)
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan)
     drain_read_valid |-> ~(appended_valid & (drain_read_index == appended_head)));
 
 endmodule
diff -ruN a/rtl/ers_resequencer.sv b/rtl/ers_resequencer.sv
--- a/rtl/ers_resequencer.sv	2026-12-22 23:09:16.672679284 +0000
+++ b/rtl/ers_resequencer.sv	2026-12-22 23:09:38.862153502 +0000
@@ -530,7 +530,20 @@
     end
   end
 
-  assert property (@(posedge clk) disable iff (reset | scan_mode) (batch_entry == batch_valid) & (batch_entry_tails == (batch_valid & batch_has_tails)))
+  // Shift mode leaves scan data in the registers, which hold functional state again only after
+  // the core reset, so the checks stay off from shift mode to a clk edge with reset at 1.
+  // Nothing but the checks reads this flag, and synthesis removes it.
+  logic after_scan;
+
+  always_ff @(posedge clk) begin
+    if (scan_mode) begin
+      after_scan <= 1'b1;
+    end else if (reset) begin
+      after_scan <= 1'b0;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan) (batch_entry == batch_valid) & (batch_entry_tails == (batch_valid & batch_has_tails)))
     else $error("copies of the batch flags differ");
 
   always_ff @(posedge clk) begin
@@ -711,12 +724,12 @@
   assign sop_allow = core_ready & ~in_packet & ~expiry_active & (expiry_wait ? batch_space_two : batch_space);
 
   // Check that an SOP at the head of the input buffer never waits for release queue room
-  assert property (@(posedge clk) disable iff (reset | scan_mode) sop_waiting & core_ready & ~in_packet & ~expiry_active |-> (expiry_wait ? batch_space_two : batch_space))
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan) sop_waiting & core_ready & ~in_packet & ~expiry_active |-> (expiry_wait ? batch_space_two : batch_space))
     else $error("SOP waits for release queue room");
 
   // Check that an expiry has the state memory to itself and never meets an open packet of its VC
-  assert property (@(posedge clk) disable iff (reset | scan_mode) expiry_active |-> ~(sop_take | eop_take));
-  assert property (@(posedge clk) disable iff (reset | scan_mode) expiry_start |-> ~(in_packet & (expiry_index == record_index)));
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan) expiry_active |-> ~(sop_take | eop_take));
+  assert property (@(posedge clk) disable iff (reset | scan_mode | after_scan) expiry_start |-> ~(in_packet & (expiry_index == record_index)));
 
   // Count the lost numbers of each record write in one event
   always_ff @(posedge clk) begin
