--- a/rtl/ers.sv
+++ b/rtl/ers.sv
@@ -292,8 +292,13 @@
   logic batch_entry_tails;
   logic expiry_active;
   logic [7:0] expiry_candidate;
-  logic candidate_arriving;
-  logic ready_hold;
+  logic candidate_stored;
+  logic candidate_at_pins;
+  logic sop_buffered;
+  logic expiry_ready;
+  logic expiry_waiting;
+  logic [1:0] expiry_pending;
+  logic expiry_space;
 
   // Drain walk
   logic read_claim;
@@ -301,6 +306,8 @@
   logic [2:0] claim_class;
   logic claim_select_valid;
   logic [2:0] claim_select_class;
+  logic claim_spare_valid;
+  logic [2:0] claim_spare_class;
   logic claim_credit;
   logic read_valid;
   logic [8:0] read_index;
@@ -341,11 +348,14 @@
     .rx_ready(rx_ready),
     .sop_allow(sop_allow),
     .beat_hold(expiry_active),
-    .ready_hold(ready_hold),
+    .expiry_ready(expiry_ready),
+    .expiry_waiting(expiry_waiting),
     .sop_space(sop_space),
     .sop_waiting(sop_waiting),
+    .sop_buffered(sop_buffered),
     .expiry_candidate(expiry_candidate),
-    .candidate_arriving(candidate_arriving),
+    .candidate_stored(candidate_stored),
+    .candidate_at_pins(candidate_at_pins),
     .sop_take(sop_take),
     .sop_src(sop_src),
     .sop_cls(sop_cls),
@@ -462,13 +472,17 @@
     .batch_base(batch_base),
     .batch_space(batch_space),
     .batch_space_two(batch_space_two),
-    .sop_space(sop_space),
+    .expiry_space(expiry_space),
+    .expiry_pending(expiry_pending),
     .batch_entry(batch_entry),
     .batch_entry_tails(batch_entry_tails),
     .expiry_active(expiry_active),
     .expiry_candidate(expiry_candidate),
-    .candidate_arriving(candidate_arriving),
-    .ready_hold(ready_hold),
+    .candidate_stored(candidate_stored),
+    .candidate_at_pins(candidate_at_pins),
+    .sop_buffered(sop_buffered),
+    .expiry_ready(expiry_ready),
+    .expiry_waiting(expiry_waiting),
     .count_skip(count_skip),
     .count_skip_cls(count_skip_cls),
     .count_skip_count(count_skip_count)
@@ -519,11 +533,15 @@
     .batch_space_two(batch_space_two),
     .batch_entry(batch_entry),
     .batch_entry_tails(batch_entry_tails),
+    .expiry_pending(expiry_pending),
     .sop_space(sop_space),
+    .expiry_space(expiry_space),
     .claim_busy(claim_busy),
     .claim_class(claim_class),
     .claim_select_valid(claim_select_valid),
     .claim_select_class(claim_select_class),
+    .claim_spare_valid(claim_spare_valid),
+    .claim_spare_class(claim_spare_class),
     .claim_credit(claim_credit),
     .read_claim(read_claim),
     .drain_read_valid(read_valid),
@@ -548,6 +566,8 @@
     .claim_class(claim_class),
     .claim_select_valid(claim_select_valid),
     .claim_select_class(claim_select_class),
+    .claim_spare_valid(claim_spare_valid),
+    .claim_spare_class(claim_spare_class),
     .claim_credit(claim_credit),
     .read_valid(read_valid),
     .read_index(read_index),
--- a/rtl/ers_ingress.sv
+++ b/rtl/ers_ingress.sv
@@ -23,11 +23,14 @@
   // Packet start
   input  logic sop_allow,
   input  logic beat_hold,
-  input  logic ready_hold,
+  input  logic expiry_ready,
+  input  logic expiry_waiting,
   input  logic sop_space,
   output logic sop_waiting,
+  output logic sop_buffered,
   input  logic [SOURCE_BITS+CLASS_BITS-1:0] expiry_candidate,
-  output logic candidate_arriving,
+  output logic candidate_stored,
+  output logic candidate_at_pins,
   output logic sop_take,
   output logic [SOURCE_BITS-1:0] sop_src,
   output logic [CLASS_BITS-1:0] sop_cls,
@@ -93,9 +96,16 @@
   logic [1:0] beat_count_next;
   logic [1:0] beat_stored;
   logic [1:0] stored_match;
-  logic pins_match;
+  logic [1:0] stored_sop;
+  logic pins_candidate;
   logic expect_sop;
   logic expect_sop_next;
+  logic [8:0] beats_to_come;
+  logic whole_beats;
+  logic eop_offered;
+  (* keep *) logic ready_idle;
+  (* keep *) logic ready_beat;
+  (* keep *) logic ready_beat_candidate;
 
   // Packet state
   logic class_valid;
@@ -155,9 +165,36 @@
   assign {head_sop, head_eop, head_src, head_cls, head_seq, head_len, head_epoch} = beat_tags[beat_read_pointer];
   assign beat_count_next = beat_count + {1'b0, rx_fire} - {1'b0, take};
 
+  // Count the beats of the packet at the pins from the length that its SOP carries
+  // The beat offered is an SOP when the last one accepted ended a packet, and an EOP when one beat of the packet
+  // is left. Both come from registers, so rx_sop and rx_eop stay off the path to rx_ready. The count is loaded
+  // with the length's beat field unchanged and compared with 1 or 2, to keep the adder off the rx_len inputs.
+  assign eop_offered = ~expect_sop & (beats_to_come == (whole_beats ? 9'd2 : 9'd1));
+  assign expect_sop_next = rx_fire ? eop_offered : expect_sop;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      beats_to_come <= 9'd0;
+      whole_beats <= 1'b0;
+    end else if (rx_fire & expect_sop) begin
+      beats_to_come <= rx_len[13:5];
+      whole_beats <= rx_len[4:0] == 5'd0;
+    end else if (rx_fire) begin
+      beats_to_come <= beats_to_come - 9'd1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (reset) rx_fire |-> (rx_sop == expect_sop) & (rx_eop == eop_offered))
+    else $error("rx beat flags disagree with the length of its packet");
+
   // Refuse a beat that starts a packet while the release queue lacks room for its SOP
-  // The next beat at the pins starts a packet when the last one accepted ended one.
-  assign expect_sop_next = rx_fire ? rx_eop : expect_sop;
+  // Each outcome of rx_ready is formed from registers for a beat accepted in this cycle and for none, and the pins
+  // only select between them. The outcomes are kept as nets, so that synthesis does not merge the pins back into
+  // their cones. An SOP of the expiry candidate's VC at the pins keeps the expiry from being decided.
+  assign pins_candidate = expect_sop & ({rx_src, rx_cls} == expiry_candidate);
+  assign ready_idle = core_ready & ~expiry_waiting & ~expiry_ready & (beat_count - {1'b0, take} != 2'd2) & (sop_space | ~expect_sop);
+  assign ready_beat_candidate = core_ready & ~expiry_waiting & (beat_count + 2'd1 - {1'b0, take} != 2'd2) & (sop_space | ~eop_offered);
+  assign ready_beat = ready_beat_candidate & ~expiry_ready;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -176,7 +213,11 @@
       if (take) begin
         beat_read_pointer <= ~beat_read_pointer;
       end
-      rx_ready <= core_ready & (beat_count_next != 2'd2) & ~ready_hold & (sop_space | ~expect_sop_next);
+      if (rx_fire) begin
+        rx_ready <= pins_candidate ? ready_beat_candidate : ready_beat;
+      end else begin
+        rx_ready <= ready_idle;
+      end
       count_rx_beat <= rx_fire;
     end
   end
@@ -184,11 +225,15 @@
   // Flag an SOP of the expiry candidate that has passed the pins but not yet read its record
   for (genvar entry = 0; entry < 2; entry++) begin : g_match
     assign beat_stored[entry] = (beat_count == 2'd2) | ((beat_count == 2'd1) & (beat_read_pointer == entry));
-    assign stored_match[entry] = beat_stored[entry] & beat_tags[entry][TAG_BITS-1] & (beat_tags[entry][TAG_BITS-3 -: SOURCE_BITS+CLASS_BITS] == expiry_candidate);
+    assign stored_sop[entry] = beat_stored[entry] & beat_tags[entry][TAG_BITS-1];
+    assign stored_match[entry] = stored_sop[entry] & (beat_tags[entry][TAG_BITS-3 -: SOURCE_BITS+CLASS_BITS] == expiry_candidate);
   end
 
-  assign pins_match = rx_fire & rx_sop & ({rx_src, rx_cls} == expiry_candidate);
-  assign candidate_arriving = pins_match | (|stored_match);
+  assign candidate_stored = |stored_match;
+  assign candidate_at_pins = rx_fire & pins_candidate;
+
+  // Flag an SOP in the buffer that expiries must not hold up, so all but one behind a lossless packet that waits
+  assign sop_buffered = (|stored_sop) & ~(waiting & packet_lossless);
 
   // Take a beat when its packet step allows it
   assign push_valid = unit_full & keep;
--- a/rtl/ers_link.sv
+++ b/rtl/ers_link.sv
@@ -34,13 +34,17 @@
   output logic batch_space_two,
   input  logic batch_entry,
   input  logic batch_entry_tails,
+  input  logic [1:0] expiry_pending,
   output logic sop_space,
+  output logic expiry_space,
 
   // Drain walk
   input  logic claim_busy,
   input  logic [CLASS_BITS-1:0] claim_class,
   input  logic claim_select_valid,
   input  logic [CLASS_BITS-1:0] claim_select_class,
+  input  logic claim_spare_valid,
+  input  logic [CLASS_BITS-1:0] claim_spare_class,
   input  logic claim_credit,
   output logic read_claim,
   input  logic drain_read_valid,
@@ -54,6 +58,11 @@
   localparam int POINTER_BITS = $clog2(BATCH_DEPTH);
   localparam int TAIL_POINTER_BITS = $clog2(TAIL_DEPTH);
 
+  logic sop_entries;
+  logic sop_tails;
+  logic expiry_entries;
+  logic expiry_tails;
+
   typedef enum logic [1:0] {
     STEP_START,
     STEP_READ,
@@ -171,14 +180,34 @@
     end
   end
 
-  // Judge the room for the next SOP from the counts of this cycle
-  // rx_ready admits a beat that starts a packet only with sop_space, which leaves one entry for the batch that may
-  // arrive before that SOP reaches the head of the input buffer. An expiry is decided only with sop_space too, so
-  // an SOP in the cycle after the decision still finds the room of batch_space_two. This cycle's batch only
-  // selects between two compares, from the resequencer's own copies of its flags, because batch_valid enables
-  // every entry of the queue and arrives late.
-  assign sop_space = (batch_entry ? 32'(batch_count) < 32'(BATCH_DEPTH - 3) : 32'(batch_count) < 32'(BATCH_DEPTH - 2)) &
-                     (batch_entry_tails ? 32'(tail_count) < 32'(TAIL_DEPTH - 3) : 32'(tail_count) < 32'(TAIL_DEPTH - 2));
+  // Judge the room for the next SOP and for an expiry from the counts of this cycle
+  // Each count is compared with constants, and the entries still to come select the compare: this cycle's batch,
+  // from the resequencer's own copies of its flags because batch_valid arrives late, and one entry and one tail
+  // place for each expiry decided and not yet written. An expiry needs one entry and one tail place more than an
+  // SOP, which leaves the room of an SOP that passes the pins in the cycle of the decision.
+  always_comb begin
+    logic [1:0] entries_coming;
+    logic [1:0] tails_coming;
+    entries_coming = 2'(batch_entry) + expiry_pending;
+    tails_coming = 2'(batch_entry_tails) + expiry_pending;
+    sop_entries = 1'b0;
+    expiry_entries = 1'b0;
+    sop_tails = 1'b0;
+    expiry_tails = 1'b0;
+    for (int coming = 0; coming < 4; coming++) begin
+      if (entries_coming == 2'(coming)) begin
+        sop_entries = 32'(batch_count) < BATCH_DEPTH - 2 - coming;
+        expiry_entries = 32'(batch_count) < BATCH_DEPTH - 3 - coming;
+      end
+      if (tails_coming == 2'(coming)) begin
+        sop_tails = 32'(tail_count) < TAIL_DEPTH - 2 - coming;
+        expiry_tails = 32'(tail_count) < TAIL_DEPTH - 3 - coming;
+      end
+    end
+  end
+
+  assign sop_space = sop_entries & sop_tails;
+  assign expiry_space = expiry_entries & expiry_tails;
 
   // Queue release batches, with tail lists apart since few batches carry one
   always_ff @(posedge clk) begin
@@ -426,7 +455,8 @@
   // Claim the read slot for the drain here, beside the memories, from its state and the queues
   // The buffer bank is enabled on the claim without egress credit, so tx_ready stays off its enable.
   assign readable_slots = CLASS_SLOTS'(queue_head_readable);
-  assign read_claim = (claim_busy & readable_slots[claim_class]) | (claim_select_valid & active_slots[claim_select_class] & readable_slots[claim_select_class]);
+  assign read_claim = (claim_busy & readable_slots[claim_class]) | (claim_select_valid & active_slots[claim_select_class] & readable_slots[claim_select_class]) |
+                      (claim_spare_valid & ~(claim_select_valid & active_slots[claim_select_class]) & active_slots[claim_spare_class] & readable_slots[claim_spare_class]);
   assign drain_claim = claim_credit & read_claim;
 
   // The drain read last cycle the memory that is now the write bank
--- a/rtl/ers_resequencer.sv
+++ b/rtl/ers_resequencer.sv
@@ -37,15 +37,19 @@
   output logic [2:0] batch_base,
   input  logic batch_space,
   input  logic batch_space_two,
-  input  logic sop_space,
+  input  logic expiry_space,
+  output logic [1:0] expiry_pending,
   output logic batch_entry,
   output logic batch_entry_tails,
   output logic expiry_active,
 
-  // Expiry against the beats at the pins
+  // Expiry against the beats in the input buffer and at the pins
   output logic [7:0] expiry_candidate,
-  input  logic candidate_arriving,
-  output logic ready_hold,
+  input  logic candidate_stored,
+  input  logic candidate_at_pins,
+  input  logic sop_buffered,
+  output logic expiry_ready,
+  output logic expiry_waiting,
 
   // Lost numbers
   output logic count_skip,
@@ -686,12 +690,19 @@
   // rx_ready is 0 in the two cycles after the decision, so no beat accepted then meets the record read or write.
   // The VCs of an open packet and of an SOP at the pins or in the input FIFO are left out, because that SOP reads
   // the record first. A candidate written in the last three cycles waits, since its age and the search lag behind.
+  // No expiry is decided while an SOP waits in the input buffer, unless it waits behind a lossless packet that
+  // waits for room, so that at most one expiry comes between an SOP's start and its take. Everything but the SOP
+  // at the pins is formed from registers here, and ingress applies the pins last.
   assign candidate_fresh = ~(wrote_last & (wrote_index == candidate)) & ~(wrote_earlier & (wrote_earlier_index == candidate)) & ~(wrote_earliest & (wrote_earliest_index == candidate));
-  assign expiry_decide = core_ready & candidate_valid & ~expiry_wait & ~(expiry_active & (candidate == expiry_index)) & sop_space & candidate_fresh & ~(in_packet & (candidate == record_index)) & ~candidate_arriving;
+  assign expiry_ready = core_ready & candidate_valid & ~expiry_wait & ~(expiry_active & (candidate == expiry_index)) & expiry_space & candidate_fresh & ~(in_packet & (candidate == record_index)) & ~candidate_stored & ~sop_buffered;
+  assign expiry_decide = expiry_ready & ~candidate_at_pins;
   assign expiry_candidate = candidate;
-  assign ready_hold = expiry_decide | expiry_wait;
+  assign expiry_waiting = expiry_wait;
   assign expiry_active = expiry_start | expiry_write;
 
+  // Count the expiries decided and not yet written, each of which will take an entry and may take a tail place
+  assign expiry_pending = 2'(expiry_wait) + 2'(expiry_start) + 2'(expiry_write);
+
   // Keep the state memory free for the expiry read and write
   // An SOP in the cycle after the decision still reads in time, and the room it needs then covers its own end.
   assign sop_allow = core_ready & ~in_packet & ~expiry_active & (expiry_wait ? batch_space_two : batch_space);
--- a/rtl/ers_drain.sv
+++ b/rtl/ers_drain.sv
@@ -24,6 +24,8 @@
   output logic [CLASS_BITS-1:0] claim_class,
   output logic claim_select_valid,
   output logic [CLASS_BITS-1:0] claim_select_class,
+  output logic claim_spare_valid,
+  output logic [CLASS_BITS-1:0] claim_spare_class,
   output logic claim_credit,
   output logic read_valid,
   output logic [UNIT_INDEX_BITS-1:0] read_index,
@@ -82,6 +84,9 @@
   logic [CLASS_SLOTS-1:0] valid_slots;
   logic [UNIT_INDEX_BITS-1:0] continue_index;
   logic [UNIT_INDEX_BITS-1:0] start_index;
+  logic select_open;
+  logic [CLASS_BITS-1:0] start_class;
+  logic start_ok;
   logic candidate_ok;
 
   // Unit description
@@ -107,8 +112,17 @@
   logic [NUM_CLASSES-1:0] positive;
   logic [NUM_CLASSES-1:0] turn_positive;
   logic [NUM_CLASSES-1:0] after_turn;
+  logic none_ready;
+  logic [CLASS_BITS-1:0] fallback_turn;
+  logic [CLASS_BITS-1:0] chosen_turn;
   logic select_valid;
   logic [CLASS_BITS-1:0] select_class;
+  logic [NUM_CLASSES-1:0] first_other;
+  logic [NUM_CLASSES-1:0] second_other;
+  logic [CLASS_BITS-1:0] first_other_class;
+  logic [CLASS_BITS-1:0] second_other_class;
+  logic spare_valid;
+  logic [CLASS_BITS-1:0] spare_class;
   logic [NUM_CLASSES-1:0] charge_hit;
   logic [LENGTH_BITS-1:0] charge_length;
 
@@ -136,20 +150,27 @@
   assign in_packet = head_now ? head_more : (active & (remaining != 8'd0));
 
   // Continue the packet or start the selected class, reading the queues through every value of the class field
+  // The spare class starts in place of a selected class whose queue emptied in the cycle of the choice. Both heads
+  // are looked up side by side, and only registers choose between them.
   assign head_slots = (CLASS_SLOTS*UNIT_INDEX_BITS)'(queue_head);
   assign valid_slots = CLASS_SLOTS'(queue_valid);
   assign continue_index = head_slots[packet_class*UNIT_INDEX_BITS +: UNIT_INDEX_BITS];
-  assign start_index = head_slots[select_class*UNIT_INDEX_BITS +: UNIT_INDEX_BITS];
-  assign candidate_class = in_packet ? packet_class : select_class;
+  assign select_open = select_valid & valid_slots[select_class];
+  assign start_class = select_open ? select_class : spare_class;
+  assign start_ok = select_open | (spare_valid & valid_slots[spare_class]);
+  assign start_index = select_open ? head_slots[select_class*UNIT_INDEX_BITS +: UNIT_INDEX_BITS] : head_slots[spare_class*UNIT_INDEX_BITS +: UNIT_INDEX_BITS];
+  assign candidate_class = in_packet ? packet_class : start_class;
   assign read_index = in_packet ? continue_index : start_index;
   assign read_class = candidate_class;
-  assign candidate_ok = in_packet | (select_valid & valid_slots[select_class]);
+  assign candidate_ok = in_packet | start_ok;
   assign read_valid = credit_ok & candidate_ok & (read_index[UNIT_INDEX_BITS-1] != write_bank);
   // Hand the link manager what it needs to claim the read slot beside the memories
   assign claim_busy = (active & (remaining != 8'd0)) | head_now;
   assign claim_class = packet_class;
   assign claim_select_valid = select_valid;
   assign claim_select_class = select_class;
+  assign claim_spare_valid = spare_valid;
+  assign claim_spare_class = spare_class;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -176,7 +197,7 @@
       remaining <= units_left;
     end
     if (read_valid & ~in_packet) begin
-      packet_class <= select_class;
+      packet_class <= start_class;
     end
     if (head_now) begin
       packet_length <= link_length;
@@ -311,6 +332,64 @@
     end
   end
 
+  // Take the next class that may start a packet where a quantum leaves every one of them non-positive
+  // Each of them still gets its quantum in that cycle. The choice is formed from the eligible set alone and only
+  // selected by the late test of the round robin's result.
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
+  // Pick the first two other classes that may start a packet, in turn order after the one in turn
+  // Ready classes come first, so a spare with a deep deficit starts only where no other class is ready.
+  always_comb begin
+    logic [NUM_CLASSES-1:0] others;
+    logic [NUM_CLASSES-1:0] later;
+    logic [NUM_CLASSES-1:0] wrapped;
+    logic [NUM_CLASSES-1:0] later_rest;
+    logic [NUM_CLASSES-1:0] wrapped_rest;
+    others = eligible & ~(NUM_CLASSES'(1) << turn);
+    if ((others & turn_positive) != '0) begin
+      others = others & turn_positive;
+    end
+    later = others & after_turn;
+    wrapped = others & ~after_turn;
+    later_rest = later & (later - 1'b1);
+    wrapped_rest = wrapped & (wrapped - 1'b1);
+    if (later != '0) begin
+      first_other = later & (~later + 1'b1);
+      second_other = (later_rest != '0) ? later_rest & (~later_rest + 1'b1) : wrapped & (~wrapped + 1'b1);
+    end else begin
+      first_other = wrapped & (~wrapped + 1'b1);
+      second_other = wrapped_rest & (~wrapped_rest + 1'b1);
+    end
+    first_other_class = '0;
+    second_other_class = '0;
+    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
+      if (first_other[class_index]) begin
+        first_other_class = CLASS_BITS'(class_index);
+      end
+      if (second_other[class_index]) begin
+        second_other_class = CLASS_BITS'(class_index);
+      end
+    end
+  end
+
   assign stay = |(CLASS_SLOTS'(eligible & positive) & (CLASS_SLOTS'(1) << turn));
   assign any_eligible = |eligible;
   assign move = ~stay & any_eligible;
@@ -324,14 +403,35 @@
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
   end
 
+  // Keep a spare, the first other class that may start a packet after the choice, ready ones first
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      spare_valid <= 1'b0;
+      spare_class <= '0;
+    end else if (stay) begin
+      spare_valid <= first_other != '0;
+      spare_class <= first_other_class;
+    end else if (none_ready | ((next_turn_select & first_other) != '0)) begin
+      spare_valid <= second_other != '0;
+      spare_class <= second_other_class;
+    end else begin
+      spare_valid <= first_other != '0;
+      spare_class <= first_other_class;
+    end
+  end
+
+  // Check that a selected class whose queue holds a packet is the one that starts
+  assert property (@(posedge clk) disable iff (reset) select_open & ~in_packet |-> start_class == select_class);
+  assert property (@(posedge clk) disable iff (reset) spare_valid |-> ~select_valid | (spare_class != select_class));
+
   for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_deficit
     always_ff @(posedge clk) begin
       if (reset) begin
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
