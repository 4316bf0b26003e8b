--- a/rtl/ers.sv
+++ b/rtl/ers.sv
@@ -286,6 +286,10 @@
   logic [2:0] batch_base;
   logic batch_space;
   logic batch_space_two;
+  logic sop_space;
+  logic sop_waiting;
+  logic batch_entry;
+  logic batch_entry_tails;
   logic expiry_active;
   logic [7:0] expiry_candidate;
   logic candidate_arriving;
@@ -338,6 +342,8 @@
     .sop_allow(sop_allow),
     .beat_hold(expiry_active),
     .ready_hold(ready_hold),
+    .sop_space(sop_space),
+    .sop_waiting(sop_waiting),
     .expiry_candidate(expiry_candidate),
     .candidate_arriving(candidate_arriving),
     .sop_take(sop_take),
@@ -432,6 +438,7 @@
     .cfg_gap_timeout(cfg_gap_timeout),
     .core_ready(core_ready),
     .sop_allow(sop_allow),
+    .sop_waiting(sop_waiting),
     .sop_take(sop_take),
     .sop_src(sop_src),
     .sop_cls(sop_cls),
@@ -455,6 +462,9 @@
     .batch_base(batch_base),
     .batch_space(batch_space),
     .batch_space_two(batch_space_two),
+    .sop_space(sop_space),
+    .batch_entry(batch_entry),
+    .batch_entry_tails(batch_entry_tails),
     .expiry_active(expiry_active),
     .expiry_candidate(expiry_candidate),
     .candidate_arriving(candidate_arriving),
@@ -507,6 +517,9 @@
     .batch_base(batch_base),
     .batch_space(batch_space),
     .batch_space_two(batch_space_two),
+    .batch_entry(batch_entry),
+    .batch_entry_tails(batch_entry_tails),
+    .sop_space(sop_space),
     .claim_busy(claim_busy),
     .claim_class(claim_class),
     .claim_select_valid(claim_select_valid),
--- a/rtl/ers_admission.sv
+++ b/rtl/ers_admission.sv
@@ -157,6 +157,10 @@
   // reaches the stall and the beat handshake behind it
   assign decision_stall = deciding & packet_lossless & ~fits_free & ~(~first_cycle & late_seen);
   assign decision_valid = deciding & ~decision_stall;
+
+  // Check the two-cycle loop: a lossy packet is decided, and its class counted, in the cycle after its SOP is taken
+  assert property (@(posedge clk) disable iff (reset) deciding & ~packet_lossless |-> first_cycle & decision_valid)
+    else $error("lossy admission decision later than the cycle after its SOP");
   assign decision_admit = packet_lossless | packet_fits_lossy;
   assign decision_keep = decision_valid & decision_admit & ~late;
   assign added_units = {2'd0, packet_units};
--- a/rtl/ers_ingress.sv
+++ b/rtl/ers_ingress.sv
@@ -24,6 +24,8 @@
   input  logic sop_allow,
   input  logic beat_hold,
   input  logic ready_hold,
+  input  logic sop_space,
+  output logic sop_waiting,
   input  logic [SOURCE_BITS+CLASS_BITS-1:0] expiry_candidate,
   output logic candidate_arriving,
   output logic sop_take,
@@ -92,6 +94,8 @@
   logic [1:0] beat_stored;
   logic [1:0] stored_match;
   logic pins_match;
+  logic expect_sop;
+  logic expect_sop_next;
 
   // Packet state
   logic class_valid;
@@ -151,22 +155,28 @@
   assign {head_sop, head_eop, head_src, head_cls, head_seq, head_len, head_epoch} = beat_tags[beat_read_pointer];
   assign beat_count_next = beat_count + {1'b0, rx_fire} - {1'b0, take};
 
+  // Refuse a beat that starts a packet while the release queue lacks room for its SOP
+  // The next beat at the pins starts a packet when the last one accepted ended one.
+  assign expect_sop_next = rx_fire ? rx_eop : expect_sop;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       beat_count <= 2'd0;
+      expect_sop <= 1'b1;
       beat_write_pointer <= 1'b0;
       beat_read_pointer <= 1'b0;
       rx_ready <= 1'b0;
       count_rx_beat <= 1'b0;
     end else begin
       beat_count <= beat_count_next;
+      expect_sop <= expect_sop_next;
       if (rx_fire) begin
         beat_write_pointer <= ~beat_write_pointer;
       end
       if (take) begin
         beat_read_pointer <= ~beat_read_pointer;
       end
-      rx_ready <= core_ready & (beat_count_next != 2'd2) & ~ready_hold;
+      rx_ready <= core_ready & (beat_count_next != 2'd2) & ~ready_hold & (sop_space | ~expect_sop_next);
       count_rx_beat <= rx_fire;
     end
   end
@@ -198,6 +208,7 @@
   // Discard a packet of a class above the class count without telling admission or the resequencer
   assign class_valid = int'(head_cls) < NUM_CLASSES;
   assign sop_take = take & ~in_packet & head_sop & class_valid;
+  assign sop_waiting = head_valid & ~in_packet & head_sop;
   assign eop_take = take & in_packet & head_eop & ~discard;
   assign sop_src = head_src;
   assign sop_cls = head_cls;
--- a/rtl/ers_link.sv
+++ b/rtl/ers_link.sv
@@ -32,6 +32,9 @@
   input  logic [2:0] batch_base,
   output logic batch_space,
   output logic batch_space_two,
+  input  logic batch_entry,
+  input  logic batch_entry_tails,
+  output logic sop_space,
 
   // Drain walk
   input  logic claim_busy,
@@ -168,6 +171,15 @@
     end
   end
 
+  // Judge the room for the next SOP from the counts of this cycle
+  // rx_ready admits a beat that starts a packet only with sop_space, which leaves one entry for the batch that may
+  // arrive before that SOP reaches the head of the input buffer. An expiry is decided only with sop_space too, so
+  // an SOP in the cycle after the decision still finds the room of batch_space_two. This cycle's batch only
+  // selects between two compares, from the resequencer's own copies of its flags, because batch_valid enables
+  // every entry of the queue and arrives late.
+  assign sop_space = (batch_entry ? 32'(batch_count) < 32'(BATCH_DEPTH - 3) : 32'(batch_count) < 32'(BATCH_DEPTH - 2)) &
+                     (batch_entry_tails ? 32'(tail_count) < 32'(TAIL_DEPTH - 3) : 32'(tail_count) < 32'(TAIL_DEPTH - 2));
+
   // Queue release batches, with tail lists apart since few batches carry one
   always_ff @(posedge clk) begin
     if (batch_valid) begin
--- a/rtl/ers_resequencer.sv
+++ b/rtl/ers_resequencer.sv
@@ -11,6 +11,7 @@
 
   // Packet from ingress
   output logic sop_allow,
+  input  logic sop_waiting,
   input  logic sop_take,
   input  logic [SOURCE_BITS-1:0] sop_src,
   input  logic [CLASS_BITS-1:0] sop_cls,
@@ -36,6 +37,9 @@
   output logic [2:0] batch_base,
   input  logic batch_space,
   input  logic batch_space_two,
+  input  logic sop_space,
+  output logic batch_entry,
+  output logic batch_entry_tails,
   output logic expiry_active,
 
   // Expiry against the beats at the pins
@@ -510,6 +514,20 @@
     end
   end
 
+  // Copy the batch flags for the room of the next SOP
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      batch_entry <= 1'b0;
+      batch_entry_tails <= 1'b0;
+    end else begin
+      batch_entry <= memory_slot_write & ((|released_slot) | released_first | released_last);
+      batch_entry_tails <= memory_slot_write & (|released_slot);
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (reset) (batch_entry == batch_valid) & (batch_entry_tails == (batch_valid & batch_has_tails)))
+    else $error("copies of the batch flags differ");
+
   always_ff @(posedge clk) begin
     if (memory_slot_write) begin
       batch_class <= write_index[CLASS_BITS-1:0];
@@ -669,7 +687,7 @@
   // The VCs of an open packet and of an SOP at the pins or in the input FIFO are left out, because that SOP reads
   // the record first. A candidate written in the last three cycles waits, since its age and the search lag behind.
   assign candidate_fresh = ~(wrote_last & (wrote_index == candidate)) & ~(wrote_earlier & (wrote_earlier_index == candidate)) & ~(wrote_earliest & (wrote_earliest_index == candidate));
-  assign expiry_decide = core_ready & candidate_valid & ~expiry_wait & ~(expiry_active & (candidate == expiry_index)) & batch_space_two & candidate_fresh & ~(in_packet & (candidate == record_index)) & ~candidate_arriving;
+  assign expiry_decide = core_ready & candidate_valid & ~expiry_wait & ~(expiry_active & (candidate == expiry_index)) & sop_space & candidate_fresh & ~(in_packet & (candidate == record_index)) & ~candidate_arriving;
   assign expiry_candidate = candidate;
   assign ready_hold = expiry_decide | expiry_wait;
   assign expiry_active = expiry_start | expiry_write;
@@ -678,6 +696,10 @@
   // An SOP in the cycle after the decision still reads in time, and the room it needs then covers its own end.
   assign sop_allow = core_ready & ~in_packet & ~expiry_active & (expiry_wait ? batch_space_two : batch_space);
 
+  // Check that an SOP at the head of the input buffer never waits for release queue room
+  assert property (@(posedge clk) disable iff (reset) sop_waiting & core_ready & ~in_packet & ~expiry_active |-> (expiry_wait ? batch_space_two : batch_space))
+    else $error("SOP waits for release queue room");
+
   // Check that an expiry has the state memory to itself and never meets an open packet of its VC
   assert property (@(posedge clk) disable iff (reset) expiry_active |-> ~(sop_take | eop_take));
   assert property (@(posedge clk) disable iff (reset) expiry_start |-> ~(in_packet & (expiry_index == record_index)));
