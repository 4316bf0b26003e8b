diff -ruN a/rtl/ers.sv b/rtl/ers.sv
--- a/rtl/ers.sv	2026-12-22 20:17:50.385019743 +0000
+++ b/rtl/ers.sv	2026-12-22 20:17:50.399618407 +0000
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
diff -ruN a/rtl/ers_admission.sv b/rtl/ers_admission.sv
--- a/rtl/ers_admission.sv	2026-12-22 20:17:50.385576346 +0000
+++ b/rtl/ers_admission.sv	2026-12-22 20:17:50.399919422 +0000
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
diff -ruN a/rtl/ers_credit.sv b/rtl/ers_credit.sv
--- a/rtl/ers_credit.sv	2026-12-22 20:17:50.385080226 +0000
+++ b/rtl/ers_credit.sv	2026-12-22 20:17:50.525053955 +0000
@@ -8,6 +8,7 @@
   input  logic epoch_reset,
   input  logic fab_reset,
   input  logic scan_en,
+  input  logic scan_mode,
 
   // Freed units and drops from the datapath
   input  logic core_ready,
@@ -84,6 +85,7 @@
   logic [9:0] free_units_clamped;
 
   logic issue_resync;
+  logic open_epoch;
   logic issue_freed;
   logic issue_bypass;
   logic issue;
@@ -265,6 +267,13 @@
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
@@ -462,7 +471,7 @@
   always_ff @(posedge clk) begin
     if (epoch_reset) begin
       current_epoch <= 1'b0;
-    end else if (issue_resync) begin
+    end else if (open_epoch) begin
       current_epoch <= next_epoch;
     end
   end
@@ -559,7 +568,7 @@
 
   // Check that no event is lost
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_mode) begin
       assert (!queue_overflow) else $error("freed-unit queue overflow");
       assert (!drop_overflow) else $error("drop queue overflow");
     end
@@ -605,23 +614,23 @@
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
diff -ruN a/rtl/ers_credit_fifo.sv b/rtl/ers_credit_fifo.sv
--- a/rtl/ers_credit_fifo.sv	2026-12-22 20:17:50.384972795 +0000
+++ b/rtl/ers_credit_fifo.sv	2026-12-22 20:17:50.400386097 +0000
@@ -5,6 +5,7 @@
   input  logic core_clk,
   input  logic core_reset_retimed,
   input  logic fab_reset_core,
+  input  logic scan_mode,
   input  logic write_enable,
   input  logic write_grant_valid,
   input  logic [4:0] write_grant_src,
@@ -83,6 +84,7 @@
 
   logic fab_flush;
   logic pin_clear;
+  logic epoch_clear;
   logic [POINTER_BITS-1:0] read_pointer_gray;
   logic [POINTER_BITS-1:0] read_pointer;
   logic [POINTER_BITS-1:0] write_pointer_gray_fab;
@@ -160,9 +162,10 @@
 
   // Flush by catching up with the write pointer
   // The flush loads the read pointer, so it takes the fab reset from flops, as the write side
-  // does. The pins are cleared from the fab reset at once.
+  // does. The pins but cr_epoch are cleared from the fab reset at once.
   assign fab_flush = fab_reset_retimed | core_reset_fab;
   assign pin_clear = fab_reset | fab_flush | ~entry_available;
+  assign epoch_clear = fab_flush | ~entry_available;
 
   always_comb begin
     read_pointer_gray_next = read_pointer_gray;
@@ -193,7 +196,6 @@
       cr_drop_cls <= '0;
       cr_drop_count <= '0;
       cr_resync <= 1'b0;
-      cr_epoch <= 1'b0;
     end else begin
       cr_grant_valid <= grant_present;
       cr_grant_src <= grant_present ? read_entry.grant_src : 5'd0;
@@ -204,18 +206,30 @@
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
 
@@ -229,7 +243,7 @@
 
   // Check the write side
   always_ff @(posedge core_clk) begin
-    if (!core_clear) begin
+    if (!core_clear && !scan_mode) begin
       assert (!(write_accepted && used_entries == POINTER_BITS'(DEPTH)))
         else $error("credit FIFO overflow");
     end
@@ -260,7 +274,7 @@
 
   // Check that the oldest entry reaches the pins within six fab edges of its write
   // The pins load it at the edge after its read, so it may wait five edges here.
-  assert property (@(posedge fab_clk) disable iff (fab_reset | fab_flush)
+  assert property (@(posedge fab_clk) disable iff (fab_reset | fab_flush | scan_mode)
     (entries_seen != '0) |-> (entry_edges[read_pointer[INDEX_BITS-1:0]] < 8'(PIN_BOUND)));
 
 endmodule
diff -ruN a/rtl/ers_drain.sv b/rtl/ers_drain.sv
--- a/rtl/ers_drain.sv	2026-12-22 20:17:50.385326368 +0000
+++ b/rtl/ers_drain.sv	2026-12-22 20:17:50.400859254 +0000
@@ -7,6 +7,7 @@
 ) (
   input  logic clk,
   input  logic reset,
+  input  logic scan_mode,
 
   // Configuration
   input  logic [NUM_CLASSES*16-1:0] cfg_quantum,
@@ -123,6 +124,9 @@
   logic [CLASS_BITS-1:0] second_other_class;
   logic spare_valid;
   logic [CLASS_BITS-1:0] spare_class;
+  logic [CLASS_SLOTS-1:0] eligible_slots;
+  logic start_eligible;
+  logic hold;
   logic [NUM_CLASSES-1:0] charge_hit;
   logic [LENGTH_BITS-1:0] charge_length;
 
@@ -390,6 +394,13 @@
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
@@ -399,6 +410,8 @@
       turn <= '0;
       select_valid <= 1'b0;
       select_class <= '0;
+    end else if (hold) begin
+      select_valid <= select_open;
     end else if (stay) begin
       select_valid <= 1'b1;
       select_class <= turn;
@@ -416,6 +429,8 @@
     if (reset) begin
       spare_valid <= 1'b0;
       spare_class <= '0;
+    end else if (hold) begin
+      spare_valid <= spare_valid;
     end else if (stay) begin
       spare_valid <= first_other != '0;
       spare_class <= first_other_class;
@@ -429,14 +444,14 @@
   end
 
   // Check that a selected class whose queue holds a packet is the one that starts
-  assert property (@(posedge clk) disable iff (reset) select_open & ~in_packet |-> start_class == select_class);
-  assert property (@(posedge clk) disable iff (reset) spare_valid |-> ~select_valid | (spare_class != select_class));
+  assert property (@(posedge clk) disable iff (reset | scan_mode) select_open & ~in_packet |-> start_class == select_class);
+  assert property (@(posedge clk) disable iff (reset | scan_mode) spare_valid |-> ~select_valid | (spare_class != select_class));
 
   for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_deficit
     always_ff @(posedge clk) begin
       if (reset) begin
         deficit[class_index] <= '0;
-      end else if (move & visited[class_index]) begin
+      end else if (move & visited[class_index] & ~hold) begin
         deficit[class_index] <= turn_deficit[class_index];
       end else begin
         deficit[class_index] <= kept_deficit[class_index];
diff -ruN a/rtl/ers_egress.sv b/rtl/ers_egress.sv
--- a/rtl/ers_egress.sv	2026-12-22 20:17:50.385176967 +0000
+++ b/rtl/ers_egress.sv	2026-12-22 20:17:50.401259805 +0000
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
diff -ruN a/rtl/ers_free_list.sv b/rtl/ers_free_list.sv
--- a/rtl/ers_free_list.sv	2026-12-22 20:17:50.385226290 +0000
+++ b/rtl/ers_free_list.sv	2026-12-22 20:17:50.401441325 +0000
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
diff -ruN a/rtl/ers_ingress.sv b/rtl/ers_ingress.sv
--- a/rtl/ers_ingress.sv	2026-12-22 20:17:50.385632181 +0000
+++ b/rtl/ers_ingress.sv	2026-12-22 20:17:50.401613729 +0000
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
diff -ruN a/rtl/ers_link.sv b/rtl/ers_link.sv
--- a/rtl/ers_link.sv	2026-12-22 20:17:50.384661681 +0000
+++ b/rtl/ers_link.sv	2026-12-22 20:17:50.401847096 +0000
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
diff -ruN a/rtl/ers_resequencer.sv b/rtl/ers_resequencer.sv
--- a/rtl/ers_resequencer.sv	2026-12-22 20:17:50.385269781 +0000
+++ b/rtl/ers_resequencer.sv	2026-12-22 20:17:50.402087447 +0000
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
