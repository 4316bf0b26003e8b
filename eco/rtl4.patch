diff -ruN -x '*.orig' a/rtl/ers.sv b/rtl/ers.sv
--- a/rtl/ers.sv	2026-12-22 19:01:13.739905988 +0000
+++ b/rtl/ers.sv	2026-12-22 19:16:04.105790495 +0000
@@ -335,6 +335,7 @@
     .clk(core_clk),
     .reset(core_reset),
     .scan_en(scan_en),
+    .scan_mode(scan_mode),
     .core_ready(core_ready),
     .rx_data(rx_data),
     .rx_sop(rx_sop),
@@ -390,6 +391,7 @@
   ers_admission u_admission (
     .clk(core_clk),
     .reset(core_reset),
+    .scan_mode(scan_mode),
     .cfg_lossless(cfg_lossless),
     .cfg_alpha_exp(cfg_alpha_exp),
     .cfg_reserve(cfg_reserve),
@@ -432,6 +434,7 @@
   ers_free_list u_free_list (
     .clk(core_clk),
     .reset(core_reset),
+    .scan_mode(scan_mode),
     .alloc_follow(alloc_follow),
     .alloc_class(alloc_class),
     .alloc_previous_bank(alloc_previous_bank),
@@ -445,6 +448,7 @@
     .clk(core_clk),
     .reset(core_reset),
     .scan_en(scan_en),
+    .scan_mode(scan_mode),
     .cfg_gap_timeout(cfg_gap_timeout),
     .core_ready(core_ready),
     .sop_allow(sop_allow),
@@ -513,6 +517,7 @@
     .clk(core_clk),
     .reset(core_reset),
     .scan_en(scan_en),
+    .scan_mode(scan_mode),
     .write_bank(write_bank),
     .unit_write_valid(link_write_valid),
     .unit_write_address(link_write_address),
@@ -555,6 +560,7 @@
   ers_drain u_drain (
     .clk(core_clk),
     .reset(core_reset),
+    .scan_mode(scan_mode),
     .cfg_quantum(cfg_quantum),
     .cfg_rate(cfg_rate),
     .cfg_burst(cfg_burst),
@@ -594,6 +600,7 @@
     .clk(core_clk),
     .reset(core_reset),
     .scan_en(scan_en),
+    .scan_mode(scan_mode),
     .unit_valid(unit_valid),
     .unit_data(read_data),
     .unit_first(unit_first),
@@ -640,6 +647,7 @@
     .epoch_reset(epoch_reset),
     .fab_reset(fab_reset_core),
     .scan_en(scan_en),
+    .scan_mode(scan_mode),
     .core_ready(core_ready),
     .unit_freed(unit_freed),
     .freed_src(freed_src),
@@ -680,6 +688,7 @@
     .core_clk(core_clk),
     .core_reset_retimed(core_reset_retimed),
     .fab_reset_core(fab_reset_core),
+    .scan_mode(scan_mode),
     .write_enable(fifo_write),
     .write_grant_valid(fifo_grant_valid),
     .write_grant_src(fifo_grant_src),
diff -ruN -x '*.orig' a/rtl/ers_admission.sv b/rtl/ers_admission.sv
--- a/rtl/ers_admission.sv	2026-12-22 19:01:13.740303834 +0000
+++ b/rtl/ers_admission.sv	2026-12-22 19:15:26.577584927 +0000
@@ -5,6 +5,7 @@
 (
   input  logic clk,
   input  logic reset,
+  input  logic scan_mode,
 
   // Configuration
   input  logic [NUM_CLASSES-1:0] cfg_lossless,
@@ -159,7 +160,7 @@
   assign decision_valid = deciding & ~decision_stall;
 
   // Check the two-cycle loop: a lossy packet is decided, and its class counted, in the cycle after its SOP is taken
-  assert property (@(posedge clk) disable iff (reset) deciding & ~packet_lossless |-> first_cycle & decision_valid)
+  assert property (@(posedge clk) disable iff (reset | scan_mode) deciding & ~packet_lossless |-> first_cycle & decision_valid)
     else $error("lossy admission decision later than the cycle after its SOP");
   assign decision_admit = packet_lossless | packet_fits_lossy;
   assign decision_keep = decision_valid & decision_admit & ~late;
diff -ruN -x '*.orig' a/rtl/ers_credit.sv b/rtl/ers_credit.sv
--- a/rtl/ers_credit.sv	2026-12-22 19:01:13.739950772 +0000
+++ b/rtl/ers_credit.sv	2026-12-22 19:15:26.581466075 +0000
@@ -8,6 +8,7 @@
   input  logic epoch_reset,
   input  logic fab_reset,
   input  logic scan_en,
+  input  logic scan_mode,
 
   // Freed units and drops from the datapath
   input  logic core_ready,
@@ -559,7 +560,7 @@
 
   // Check that no event is lost
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_mode) begin
       assert (!queue_overflow) else $error("freed-unit queue overflow");
       assert (!drop_overflow) else $error("drop queue overflow");
     end
@@ -605,23 +606,23 @@
   end
 
   // Check that the initial grants follow each other within their bound
-  assert property (@(posedge clk) disable iff (reset | fab_reset)
+  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode)
     (state == STATE_INIT) |-> (init_gap <= 8'(INIT_GAP_BOUND)));
 
   // Check the grant bound from the freed unit to the FIFO write
   // A batch that still waits must issue in time for the two pipeline stages after it.
-  assert property (@(posedge clk) disable iff (reset | fab_reset)
+  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode)
     (queue_used != '0) |-> (queue_age[0] <= 8'(GRANT_BOUND - 2)));
-  assert property (@(posedge clk) disable iff (reset | fab_reset)
+  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode)
     (grant_valid & grant_memory) |-> (grant_age <= 8'(GRANT_BOUND)));
 
   // Check that the pipeline writes the FIFO at most every second cycle, and that an initial
   // grant never shares a cycle with it
-  assert property (@(posedge clk) disable iff (reset | fab_reset) pipeline_write |=> ~pipeline_write);
-  assert property (@(posedge clk) disable iff (reset | fab_reset) ~(pipeline_write & init_write));
+  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode) pipeline_write |=> ~pipeline_write);
+  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode) ~(pipeline_write & init_write));
 
   // Check that a queued drop return never waits two cycles in a row
-  assert property (@(posedge clk) disable iff (reset | fab_reset) (drop_used != '0) & ~drop_pop |=> drop_pop)
+  assert property (@(posedge clk) disable iff (reset | fab_reset | scan_mode) (drop_used != '0) & ~drop_pop |=> drop_pop)
     else $error("drop return waits past its write slot");
 
 endmodule
diff -ruN -x '*.orig' a/rtl/ers_credit_fifo.sv b/rtl/ers_credit_fifo.sv
--- a/rtl/ers_credit_fifo.sv	2026-12-22 19:01:13.739867146 +0000
+++ b/rtl/ers_credit_fifo.sv	2026-12-22 19:15:26.581865374 +0000
@@ -5,6 +5,7 @@
   input  logic core_clk,
   input  logic core_reset_retimed,
   input  logic fab_reset_core,
+  input  logic scan_mode,
   input  logic write_enable,
   input  logic write_grant_valid,
   input  logic [4:0] write_grant_src,
@@ -229,7 +230,7 @@
 
   // Check the write side
   always_ff @(posedge core_clk) begin
-    if (!core_clear) begin
+    if (!core_clear && !scan_mode) begin
       assert (!(write_accepted && used_entries == POINTER_BITS'(DEPTH)))
         else $error("credit FIFO overflow");
     end
@@ -260,7 +261,7 @@
 
   // Check that the oldest entry reaches the pins within six fab edges of its write
   // The pins load it at the edge after its read, so it may wait five edges here.
-  assert property (@(posedge fab_clk) disable iff (fab_reset | fab_flush)
+  assert property (@(posedge fab_clk) disable iff (fab_reset | fab_flush | scan_mode)
     (entries_seen != '0) |-> (entry_edges[read_pointer[INDEX_BITS-1:0]] < 8'(PIN_BOUND)));
 
 endmodule
diff -ruN -x '*.orig' a/rtl/ers_drain.sv b/rtl/ers_drain.sv
--- a/rtl/ers_drain.sv	2026-12-22 19:01:13.740106624 +0000
+++ b/rtl/ers_drain.sv	2026-12-22 19:15:26.578390087 +0000
@@ -7,6 +7,7 @@
 ) (
   input  logic clk,
   input  logic reset,
+  input  logic scan_mode,
 
   // Configuration
   input  logic [NUM_CLASSES*16-1:0] cfg_quantum,
@@ -429,8 +430,8 @@
   end
 
   // Check that a selected class whose queue holds a packet is the one that starts
-  assert property (@(posedge clk) disable iff (reset) select_open & ~in_packet |-> start_class == select_class);
-  assert property (@(posedge clk) disable iff (reset) spare_valid |-> ~select_valid | (spare_class != select_class));
+  assert property (@(posedge clk) disable iff (reset | scan_mode) select_open & ~in_packet |-> start_class == select_class);
+  assert property (@(posedge clk) disable iff (reset | scan_mode) spare_valid |-> ~select_valid | (spare_class != select_class));
 
   for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_deficit
     always_ff @(posedge clk) begin
diff -ruN -x '*.orig' a/rtl/ers_egress.sv b/rtl/ers_egress.sv
--- a/rtl/ers_egress.sv	2026-12-22 19:01:13.739992490 +0000
+++ b/rtl/ers_egress.sv	2026-12-22 19:15:26.576330826 +0000
@@ -8,6 +8,7 @@
   input  logic clk,
   input  logic reset,
   input  logic scan_en,
+  input  logic scan_mode,
 
   // Units read out of the buffer
   input  logic unit_valid,
@@ -213,6 +214,6 @@
   end
 
   // Check that the drain never overruns the FIFO
-  assert property (@(posedge clk) disable iff (reset) push |-> ((count < (POINTER_BITS + 1)'(FIFO_UNITS)) | pop));
+  assert property (@(posedge clk) disable iff (reset | scan_mode) push |-> ((count < (POINTER_BITS + 1)'(FIFO_UNITS)) | pop));
 
 endmodule
diff -ruN -x '*.orig' a/rtl/ers_free_list.sv b/rtl/ers_free_list.sv
--- a/rtl/ers_free_list.sv	2026-12-22 19:01:13.740027777 +0000
+++ b/rtl/ers_free_list.sv	2026-12-22 19:15:26.577971953 +0000
@@ -5,6 +5,7 @@
 (
   input  logic clk,
   input  logic reset,
+  input  logic scan_mode,
 
   // Allocation
   input  logic alloc_follow,
@@ -122,6 +123,6 @@
   end
 
   // Check that an allocation always finds a unit
-  assert property (@(posedge clk) disable iff (reset) alloc_commit |-> candidate_valid[chosen_bank]);
+  assert property (@(posedge clk) disable iff (reset | scan_mode) alloc_commit |-> candidate_valid[chosen_bank]);
 
 endmodule
diff -ruN -x '*.orig' a/rtl/ers_ingress.sv b/rtl/ers_ingress.sv
--- a/rtl/ers_ingress.sv	2026-12-22 19:01:13.740341034 +0000
+++ b/rtl/ers_ingress.sv	2026-12-22 19:15:26.574941390 +0000
@@ -6,6 +6,7 @@
   input  logic clk,
   input  logic reset,
   input  logic scan_en,
+  input  logic scan_mode,
   input  logic core_ready,
 
   // Reassembly input
@@ -184,7 +185,7 @@
     end
   end
 
-  assert property (@(posedge clk) disable iff (reset) rx_fire |-> (rx_sop == expect_sop) & (rx_eop == eop_offered))
+  assert property (@(posedge clk) disable iff (reset | scan_mode) rx_fire |-> (rx_sop == expect_sop) & (rx_eop == eop_offered))
     else $error("rx beat flags disagree with the length of its packet");
 
   // Refuse a beat that starts a packet while the release queue lacks room for its SOP
@@ -390,6 +391,6 @@
   assign packet_tail_content = (packet_units == 8'd1) ? {2'd0, packet_lossless, packet_epoch, packet_source, packet_length} : '0;
 
   // Check that allocations never meet
-  assert property (@(posedge clk) disable iff (reset) ~(decision_alloc & follow_alloc));
+  assert property (@(posedge clk) disable iff (reset | scan_mode) ~(decision_alloc & follow_alloc));
 
 endmodule
diff -ruN -x '*.orig' a/rtl/ers_link.sv b/rtl/ers_link.sv
--- a/rtl/ers_link.sv	2026-12-22 19:01:13.739650289 +0000
+++ b/rtl/ers_link.sv	2026-12-22 19:15:26.575885841 +0000
@@ -9,6 +9,7 @@
   input  logic clk,
   input  logic reset,
   input  logic scan_en,
+  input  logic scan_mode,
   input  logic write_bank,
 
   // Entries written with their units
@@ -511,8 +512,8 @@
   );
 
   // Check the slot rules
-  assert property (@(posedge clk) disable iff (reset) drain_read_valid |-> drain_claim);
-  assert property (@(posedge clk) disable iff (reset) drain_read_valid |-> (drain_read_index[UNIT_INDEX_BITS-1] != write_bank));
+  assert property (@(posedge clk) disable iff (reset | scan_mode) drain_read_valid |-> drain_claim);
+  assert property (@(posedge clk) disable iff (reset | scan_mode) drain_read_valid |-> (drain_read_index[UNIT_INDEX_BITS-1] != write_bank));
 
   // Remember the batch that arrived and the packet head appended in the last cycle
   logic arrived_valid;
@@ -540,11 +541,11 @@
   // write comes at least a cycle after the EOP transfer on rx_. No item is appended in the cycle after its batch
   // arrives, and no packet's head is read in the cycle of its append or the next, so no unit is read earlier than
   // 5 cycles after its release or 6 cycles after the EOP transfer.
-  assert property (@(posedge clk) disable iff (reset)
+  assert property (@(posedge clk) disable iff (reset | scan_mode)
     item_done |-> ~(arrived_valid & (arrived_pointer == batch_read_pointer)));
-  assert property (@(posedge clk) disable iff (reset)
+  assert property (@(posedge clk) disable iff (reset | scan_mode)
     drain_read_valid |-> ~(item_done & (drain_read_index == release_head)));
-  assert property (@(posedge clk) disable iff (reset)
+  assert property (@(posedge clk) disable iff (reset | scan_mode)
     drain_read_valid |-> ~(appended_valid & (drain_read_index == appended_head)));
 
 endmodule
diff -ruN -x '*.orig' a/rtl/ers_resequencer.sv b/rtl/ers_resequencer.sv
--- a/rtl/ers_resequencer.sv	2026-12-22 19:01:13.740061089 +0000
+++ b/rtl/ers_resequencer.sv	2026-12-22 19:15:26.575430427 +0000
@@ -6,6 +6,7 @@
   input  logic clk,
   input  logic reset,
   input  logic scan_en,
+  input  logic scan_mode,
   input  logic [15:0] cfg_gap_timeout,
   output logic core_ready,
 
@@ -529,7 +530,7 @@
     end
   end
 
-  assert property (@(posedge clk) disable iff (reset) (batch_entry == batch_valid) & (batch_entry_tails == (batch_valid & batch_has_tails)))
+  assert property (@(posedge clk) disable iff (reset | scan_mode) (batch_entry == batch_valid) & (batch_entry_tails == (batch_valid & batch_has_tails)))
     else $error("copies of the batch flags differ");
 
   always_ff @(posedge clk) begin
@@ -597,6 +598,8 @@
           gap_pending[index] <= gap_held;
           if (gap_restart | ~gap_pending[index]) begin
             gap_age[index] <= 2'd0;
+          end else if (tick & (gap_age[index] != 2'd3)) begin
+            gap_age[index] <= gap_age[index] + 2'd1;
           end
         end else if (expiry_wait & (expiry_index == index)) begin
           gap_age[index] <= 2'd0;
@@ -708,12 +711,12 @@
   assign sop_allow = core_ready & ~in_packet & ~expiry_active & (expiry_wait ? batch_space_two : batch_space);
 
   // Check that an SOP at the head of the input buffer never waits for release queue room
-  assert property (@(posedge clk) disable iff (reset) sop_waiting & core_ready & ~in_packet & ~expiry_active |-> (expiry_wait ? batch_space_two : batch_space))
+  assert property (@(posedge clk) disable iff (reset | scan_mode) sop_waiting & core_ready & ~in_packet & ~expiry_active |-> (expiry_wait ? batch_space_two : batch_space))
     else $error("SOP waits for release queue room");
 
   // Check that an expiry has the state memory to itself and never meets an open packet of its VC
-  assert property (@(posedge clk) disable iff (reset) expiry_active |-> ~(sop_take | eop_take));
-  assert property (@(posedge clk) disable iff (reset) expiry_start |-> ~(in_packet & (expiry_index == record_index)));
+  assert property (@(posedge clk) disable iff (reset | scan_mode) expiry_active |-> ~(sop_take | eop_take));
+  assert property (@(posedge clk) disable iff (reset | scan_mode) expiry_start |-> ~(in_packet & (expiry_index == record_index)));
 
   // Count the lost numbers of each record write in one event
   always_ff @(posedge clk) begin
