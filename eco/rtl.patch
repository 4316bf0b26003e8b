diff -ruN a/rtl/ers.sv b/rtl/ers.sv
--- a/rtl/ers.sv
+++ b/rtl/ers.sv
@@ -163,6 +163,20 @@
     .sync_out(core_reset_fab)
   );
 
+  // Carry the cfg reset to the fab side, which clears the epoch at the pins only when all
+  // three resets are asserted together
+  logic cfg_reset_fab;
+  logic fab_restart;
+
+  ers_sync u_cfg_reset_to_fab (
+    .clk(fab_clk),
+    .reset(1'b0),
+    .async_in(cfg_reset),
+    .sync_out(cfg_reset_fab)
+  );
+
+  assign fab_restart = fab_reset_retimed & core_reset_fab & cfg_reset_fab;
+
   // Combine the resets that only clear when asserted together
   logic register_reset;
   logic epoch_reset;
@@ -211,6 +225,7 @@
 
   // Credit engine to datapath and status
   logic current_epoch;
+  logic next_epoch;
   logic accept_as_old;
   logic resync_wait;
   logic init_done;
@@ -363,6 +378,7 @@
     .cfg_alpha_exp(cfg_alpha_exp),
     .cfg_reserve(cfg_reserve),
     .current_epoch(current_epoch),
+    .next_epoch(next_epoch),
     .accept_as_old(accept_as_old),
     .sop_take(sop_take),
     .sop_src(sop_src),
@@ -602,6 +618,7 @@
     .drop_units(drop_units),
     .drop_epoch(drop_epoch),
     .free_units(free_units),
+    .next_epoch(next_epoch),
     .old_epoch_empty(old_epoch_empty),
     .old_lossless_empty(old_lossless_empty),
     .cfg_lossless(cfg_lossless),
@@ -642,10 +659,12 @@
     .write_resync(fifo_resync),
     .write_epoch(fifo_epoch),
     .almost_full(fifo_almost_full),
+    .next_epoch_core(next_epoch),
     .fab_clk(fab_clk),
     .fab_reset(fab_reset),
     .fab_reset_retimed(fab_reset_retimed),
     .core_reset_fab(core_reset_fab),
+    .fab_restart(fab_restart),
     .cr_grant_valid(cr_grant_valid),
     .cr_grant_src(cr_grant_src),
     .cr_grant_cls(cr_grant_cls),
diff -ruN a/rtl/ers_admission.sv b/rtl/ers_admission.sv
--- a/rtl/ers_admission.sv
+++ b/rtl/ers_admission.sv
@@ -13,6 +13,7 @@
 
   // Credit engine
   input  logic current_epoch,
+  input  logic next_epoch,
   input  logic accept_as_old,
 
   // Packet at its SOP
@@ -248,7 +249,7 @@
       old_epoch_empty <= 1'b1;
       old_lossless_empty <= 1'b1;
     end else begin
-      old_epoch_empty <= epoch_count[~current_epoch] == 10'd0;
+      old_epoch_empty <= epoch_count[next_epoch] == 10'd0;
       old_lossless_empty <= lossless_epoch_count[~current_epoch] == 10'd0;
     end
   end
diff -ruN a/rtl/ers_credit.sv b/rtl/ers_credit.sv
--- a/rtl/ers_credit.sv
+++ b/rtl/ers_credit.sv
@@ -21,6 +21,7 @@
   input  logic [7:0] drop_units,
   input  logic drop_epoch,
   input  logic [9:0] free_units,
+  input  logic next_epoch,
   input  logic old_epoch_empty,
   input  logic old_lossless_empty,
 
@@ -58,7 +59,8 @@
   localparam logic [10:0] FLOOR_CREDITS = 11'(MAX_PACKET_UNITS);
   localparam logic [2:0] LAST_CLASS = 3'(NUM_CLASSES - 1);
   localparam int GRANT_BOUND = 8;
-  localparam int INIT_GRANT_BOUND = 12;
+  localparam int INIT_SPACING = 4;
+  localparam int INIT_GAP_BOUND = 5;
 
   typedef enum logic [2:0] {
     STATE_SWEEP,
@@ -75,7 +77,6 @@
 
   state_t state;
   logic accepting;
-  logic epoch_cleared;
   logic [WORD_BITS-1:0] sweep_word;
   logic [7:0] init_vc;
   logic [15:0] flight_count;
@@ -85,21 +86,20 @@
   logic issue_resync;
   logic issue_freed;
   logic issue_bypass;
-  logic issue_init;
   logic issue_drop;
   logic issue;
   logic slot_free;
   logic drop_slot_taken;
-  logic init_first;
+  logic init_write;
   logic init_due;
   logic [2:0] init_wait;
+  logic [9:0] init_count;
   logic [4:0] issue_src;
   logic [2:0] issue_cls;
   logic [1:0] issue_count;
 
   logic capture_valid;
   logic capture_memory;
-  logic capture_init;
   logic capture_resync;
   logic [4:0] capture_src;
   logic [2:0] capture_cls;
@@ -112,11 +112,9 @@
   /* verilator lint_on UNUSEDSIGNAL */
   record_t current_record;
   record_t other_record;
-  logic [9:0] initial_grant;
 
   logic grant_valid;
   logic grant_memory;
-  logic grant_init;
   logic grant_resync;
   logic grant_lossless;
   logic [4:0] grant_src;
@@ -141,6 +139,8 @@
   logic [11:0] outstanding_sum;
   record_t updated_record;
   logic [63:0] updated_word;
+  logic [63:0] fresh_word;
+  logic pipeline_write;
 
   // Take events of the current epoch once the initial grants start
   assign accepting = ((state == STATE_INIT) | (state == STATE_RUN)) & ~fab_reset & ~reset;
@@ -231,7 +231,7 @@
   logic drop_push;
 
   assign drop_accepted = drop_valid & (drop_epoch == current_epoch) & accepting;
-  assign drop_pop = grant_valid & (drop_used != '0);
+  assign drop_pop = (grant_valid | init_write) & (drop_used != '0);
   assign drop_kept = drop_used - USED_BITS'(drop_pop);
   assign drop_overflow = drop_accepted & (drop_kept == USED_BITS'(QUEUE_DEPTH));
   assign drop_push = drop_accepted & ~drop_overflow;
@@ -263,18 +263,14 @@
   // An event reads the memory at issue, writes the FIFO two cycles later and the memory three cycles later.
   // Issues at least two cycles apart, and never three after a memory event, keep the reads off the write
   // slots. A freed unit can take the slot of a drop-only entry issued one cycle earlier, so that a burst
-  // never starts late, and the drop waits for the next entry. An initial grant takes at least every third
-  // slot, so that the initial grants end in bounded time under full traffic, and the freed units that
-  // wait meanwhile merge into batches.
+  // never starts late, and the drop waits for the next entry. Initial grants take no slot.
   assign slot_free = ~capture_valid & ~write_valid & ~fifo_almost_full & ~fab_reset & ~reset;
   assign drop_slot_taken = capture_valid & ~capture_memory & ~capture_resync & ~write_valid & ~fifo_almost_full & ~fab_reset & ~reset;
   assign issue_resync = slot_free & (state == STATE_OPEN) & core_ready & old_epoch_empty;
-  assign init_first = slot_free & (state == STATE_INIT) & init_due & (queue_used != USED_BITS'(QUEUE_DEPTH));
-  assign issue_freed = (slot_free | drop_slot_taken) & accepting & (queue_used != '0) & ~init_first;
-  assign issue_bypass = (slot_free | drop_slot_taken) & freed_accepted & (queue_used == '0) & ~init_first;
-  assign issue_init = init_first | (slot_free & (state == STATE_INIT) & (queue_used == '0) & ~freed_accepted);
-  assign issue_drop = slot_free & (state == STATE_RUN) & (queue_used == '0) & ~freed_accepted & (drop_used != '0);
-  assign issue = issue_resync | issue_freed | issue_bypass | issue_init | issue_drop;
+  assign issue_freed = (slot_free | drop_slot_taken) & accepting & (queue_used != '0);
+  assign issue_bypass = (slot_free | drop_slot_taken) & freed_accepted & (queue_used == '0);
+  assign issue_drop = slot_free & accepting & (queue_used == '0) & ~freed_accepted & (drop_used != '0);
+  assign issue = issue_resync | issue_freed | issue_bypass | issue_drop;
 
   always_comb begin
     issue_src = queue_src[0];
@@ -284,10 +280,6 @@
       issue_src = freed_src;
       issue_cls = freed_cls;
       issue_count = 2'd1;
-    end else if (issue_init) begin
-      issue_src = init_vc[7:3];
-      issue_cls = init_vc[2:0];
-      issue_count = 2'd0;
     end
   end
 
@@ -301,8 +293,7 @@
   end
 
   always_ff @(posedge clk) begin
-    capture_memory <= issue_freed | issue_bypass | issue_init;
-    capture_init <= issue_init;
+    capture_memory <= issue_freed | issue_bypass;
     capture_resync <= issue_resync;
     capture_src <= issue_src;
     capture_cls <= issue_cls;
@@ -319,10 +310,9 @@
     end
   end
 
-  // Start a VC from its initial grant, with zeros past the class count
+  // Initial grants, with zeros past the class count
   assign lossless_slots = CLASS_SLOTS'(cfg_lossless);
   assign init_grant_slots = (CLASS_SLOTS*10)'(cfg_init_grant);
-  assign initial_grant = init_grant_slots[capture_cls*10 +: 10];
 
   // Move the batch from outstanding to owed
   always_ff @(posedge clk) begin
@@ -335,19 +325,13 @@
 
   always_ff @(posedge clk) begin
     grant_memory <= capture_memory;
-    grant_init <= capture_init;
     grant_resync <= capture_resync;
     grant_lossless <= lossless_slots[capture_cls];
     grant_src <= capture_src;
     grant_cls <= capture_cls;
     grant_other <= other_record;
-    if (capture_init) begin
-      grant_owed <= initial_grant;
-      grant_outstanding <= '0;
-    end else begin
-      grant_owed <= (current_record.owed > (10'd1023 - 10'(capture_count))) ? 10'd1023 : current_record.owed + 10'(capture_count);
-      grant_outstanding <= (current_record.outstanding > 11'(capture_count)) ? current_record.outstanding - 11'(capture_count) : 11'd0;
-    end
+    grant_owed <= (current_record.owed > (10'd1023 - 10'(capture_count))) ? 10'd1023 : current_record.owed + 10'(capture_count);
+    grant_outstanding <= (current_record.outstanding > 11'(capture_count)) ? current_record.outstanding - 11'(capture_count) : 11'd0;
   end
 
   // Share the owed credits in proportion to the free units
@@ -359,21 +343,29 @@
   assign floor = (grant_outstanding >= FLOOR_CREDITS) ? 10'd0 : (11'(grant_owed) < floor_gap) ? grant_owed : floor_gap[9:0];
   assign lossy_grant = (share > 11'(floor)) ? share[9:0] : floor;
 
-  // Lossless VCs and initial grants hand on everything owed
-  assign grant_count = (grant_init | grant_lossless) ? grant_owed : lossy_grant;
+  // Lossless VCs hand on everything owed
+  assign grant_count = grant_lossless ? grant_owed : lossy_grant;
+
+  // Write an initial grant in a cycle that the pipeline leaves free
+  // It needs no memory access, because the window's sweep has set every record to a fresh grant.
+  // Grants at least four cycles apart keep the FIFO's write rate at three entries in four cycles,
+  // below its read rate, so they never fill it ahead of a freed unit.
+  assign init_count = init_grant_slots[init_vc[2:0]*10 +: 10];
+  assign init_write = (state == STATE_INIT) & init_due & ~grant_valid & ~fifo_almost_full & ~fab_reset & ~reset;
 
   // Write the FIFO entry with both lanes
   // Lane 0 is marked valid before its count is known, and the FIFO drops a count of 0 at its output.
-  assign fifo_write = grant_valid & (grant_memory | grant_resync | (drop_used != '0));
-  assign fifo_grant_valid = grant_memory;
-  assign fifo_grant_src = grant_src;
-  assign fifo_grant_cls = grant_cls;
-  assign fifo_grant_count = grant_count;
+  assign pipeline_write = grant_valid & (grant_memory | grant_resync | (drop_used != '0));
+  assign fifo_write = pipeline_write | init_write;
+  assign fifo_grant_valid = init_write | grant_memory;
+  assign fifo_grant_src = init_write ? init_vc[7:3] : grant_src;
+  assign fifo_grant_cls = init_write ? init_vc[2:0] : grant_cls;
+  assign fifo_grant_count = init_write ? init_count : grant_count;
   assign fifo_drop_valid = drop_used != '0;
   assign fifo_drop_src = drop_queue_src[0];
   assign fifo_drop_cls = drop_queue_cls[0];
   assign fifo_drop_count = 10'(drop_queue_units[0]);
-  assign fifo_resync = grant_resync;
+  assign fifo_resync = grant_resync & ~init_write;
   assign fifo_epoch = current_epoch;
 
   // Write the updated record back
@@ -399,6 +391,10 @@
   assign updated_record.owed = write_owed - write_count;
   assign updated_word = write_cls[0] ? {11'd0, updated_record, 11'd0, write_other} : {11'd0, write_other, 11'd0, updated_record};
 
+  // Fresh records of the two classes of a word, the initial grant outstanding and nothing owed
+  assign fresh_word = {11'd0, 1'b0, init_grant_slots[{sweep_word[1:0], 1'b1}*10 +: 10], 10'd0,
+                       11'd0, 1'b0, init_grant_slots[{sweep_word[1:0], 1'b0}*10 +: 10], 10'd0};
+
   // Credit memory
   logic memory_enable;
   logic memory_write;
@@ -415,11 +411,16 @@
       memory_write = 1'b1;
       memory_address = sweep_word;
       memory_write_data = '0;
+    end else if (state == STATE_WINDOW) begin
+      memory_enable = ~reset;
+      memory_write = 1'b1;
+      memory_address = sweep_word;
+      memory_write_data = fresh_word;
     end else if (write_valid) begin
       memory_enable = 1'b1;
       memory_write = 1'b1;
       memory_address = {write_src, write_cls[2:1]};
-    end else if (issue_freed | issue_bypass | issue_init) begin
+    end else if (issue_freed | issue_bypass) begin
       memory_enable = 1'b1;
     end
   end
@@ -443,16 +444,14 @@
   end
 
   // Open the new epoch at the resync
-  // A reset of all three domains clears the epoch, and the resync that follows keeps it at 0.
-  // The clear comes from retimed resets, because a short overlap of resets asserted between
-  // edges could clear one of the two registers and not the other.
+  // The resync carries the complement of the last epoch that reached the pins, which the FIFO
+  // keeps on clk_fab, so a resync that a reset discarded on its way is not counted. A reset of
+  // all three domains clears the epoch from the retimed resets.
   always_ff @(posedge clk) begin
     if (epoch_reset) begin
       current_epoch <= 1'b0;
-      epoch_cleared <= 1'b1;
     end else if (issue_resync) begin
-      current_epoch <= current_epoch ^ ~epoch_cleared;
-      epoch_cleared <= 1'b0;
+      current_epoch <= next_epoch;
     end
   end
 
@@ -475,14 +474,14 @@
         STATE_WINDOW: begin
           if (fab_reset) begin
             state <= STATE_OPEN;
-          end else if (resync_sent & (flight_count >= cfg_flight_time) & old_lossless_empty) begin
+          end else if (resync_sent & (flight_count >= cfg_flight_time) & old_lossless_empty & (sweep_word == '1)) begin
             state <= STATE_INIT;
           end
         end
         STATE_INIT: begin
           if (fab_reset) begin
             state <= STATE_OPEN;
-          end else if (issue_init & (init_vc == {5'd31, LAST_CLASS})) begin
+          end else if (init_write & (init_vc == {5'd31, LAST_CLASS})) begin
             state <= STATE_RUN;
           end
         end
@@ -498,10 +497,12 @@
     end
   end
 
+  // Sweep the memory after a core reset, and again in each resync window, where the last word
+  // is rewritten until the window ends
   always_ff @(posedge clk) begin
-    if (reset | (state != STATE_SWEEP)) begin
+    if (reset | ((state != STATE_SWEEP) & (state != STATE_WINDOW))) begin
       sweep_word <= '0;
-    end else begin
+    end else if (sweep_word != '1) begin
       sweep_word <= sweep_word + 1'b1;
     end
   end
@@ -510,23 +511,23 @@
   always_ff @(posedge clk) begin
     if (state != STATE_INIT) begin
       init_vc <= '0;
-    end else if (issue_init & (init_vc[2:0] == LAST_CLASS)) begin
+    end else if (init_write & (init_vc[2:0] == LAST_CLASS)) begin
       init_vc <= {init_vc[7:3] + 5'd1, 3'd0};
-    end else if (issue_init) begin
+    end else if (init_write) begin
       init_vc <= init_vc + 1'b1;
     end
   end
 
   // Count the cycles since the last initial grant
   always_ff @(posedge clk) begin
-    if ((state != STATE_INIT) | issue_init) begin
+    if ((state != STATE_INIT) | init_write) begin
       init_wait <= '0;
     end else if (~init_due) begin
       init_wait <= init_wait + 1'b1;
     end
   end
 
-  assign init_due = init_wait == 3'd6;
+  assign init_due = init_wait == 3'(INIT_SPACING - 1);
 
   // Time the flight from the resync entry
   always_ff @(posedge clk) begin
@@ -580,34 +581,31 @@
     grant_age <= capture_age + 1'b1;
   end
 
-  // Count the cycles since the last initial grant issued
-  logic [7:0] since_init;
-  logic init_near;
-  logic [7:0] wait_bound;
+  // Count the cycles since the window ended or the last initial grant was written
+  logic [7:0] init_gap;
 
   always_ff @(posedge clk) begin
-    if (reset | issue_init) begin
-      since_init <= 8'd1;
-    end else if (since_init != '1) begin
-      since_init <= since_init + 1'b1;
+    if ((state != STATE_INIT) | init_write) begin
+      init_gap <= 8'd1;
+    end else if (init_gap != '1) begin
+      init_gap <= init_gap + 1'b1;
     end
   end
 
-  // Allow the longer bound while the initial grants run and until the batches they delayed are written
-  // An initial grant takes an issue slot at least every 8 cycles once it is due, and the FIFO takes one
-  // entry per two cycles, so freed batches that arrive every two cycles wait behind it. With at most three
-  // batches ahead, one initial grant fits among them, and the oldest unit issues within 10 cycles.
-  assign init_near = (state == STATE_INIT) | (since_init <= 8'(INIT_GRANT_BOUND));
-  assign wait_bound = init_near ? 8'(INIT_GRANT_BOUND) : 8'(GRANT_BOUND);
+  // Check that the initial grants follow each other within their bound
+  assert property (@(posedge clk) disable iff (reset | fab_reset)
+    (state == STATE_INIT) |-> (init_gap <= 8'(INIT_GAP_BOUND)));
 
   // Check the grant bound from the freed unit to the FIFO write
   // A batch that still waits must issue in time for the two pipeline stages after it.
   assert property (@(posedge clk) disable iff (reset | fab_reset)
-    (queue_used != '0) |-> (queue_age[0] <= wait_bound - 8'd2));
+    (queue_used != '0) |-> (queue_age[0] <= 8'(GRANT_BOUND - 2)));
   assert property (@(posedge clk) disable iff (reset | fab_reset)
-    (grant_valid & grant_memory & ~grant_init) |-> (grant_age <= wait_bound));
+    (grant_valid & grant_memory) |-> (grant_age <= 8'(GRANT_BOUND)));
 
-  // Check that the FIFO is written at most every second cycle
-  assert property (@(posedge clk) disable iff (reset | fab_reset) fifo_write |=> ~fifo_write);
+  // Check that the pipeline writes the FIFO at most every second cycle, and that an initial
+  // grant never shares a cycle with it
+  assert property (@(posedge clk) disable iff (reset | fab_reset) pipeline_write |=> ~pipeline_write);
+  assert property (@(posedge clk) disable iff (reset | fab_reset) ~(pipeline_write & init_write));
 
 endmodule
diff -ruN a/rtl/ers_credit_fifo.sv b/rtl/ers_credit_fifo.sv
--- a/rtl/ers_credit_fifo.sv
+++ b/rtl/ers_credit_fifo.sv
@@ -17,12 +17,14 @@
   input  logic write_resync,
   input  logic write_epoch,
   output logic almost_full,
+  output logic next_epoch_core,
 
   // Read side, fabric clock
   input  logic fab_clk,
   input  logic fab_reset,
   input  logic fab_reset_retimed,
   input  logic core_reset_fab,
+  input  logic fab_restart,
   output logic cr_grant_valid,
   output logic [4:0] cr_grant_src,
   output logic [2:0] cr_grant_cls,
@@ -87,6 +89,7 @@
   logic [POINTER_BITS-1:0] read_pointer_gray_next;
   logic entry_available;
   logic grant_present;
+  logic next_epoch;
 
   // Pack the entry
   assign write_entry.grant_valid = write_grant_valid;
@@ -122,7 +125,6 @@
 
   // Keep room for the two writes that one check can commit
   assign almost_full = core_hold | (used_entries > POINTER_BITS'(DEPTH - 2));
-
   assign write_accepted = write_enable & ~core_hold;
 
   // Store the entry
@@ -206,6 +208,25 @@
     end
   end
 
+  // Keep the epoch that the next resync carries, the complement of the last one at the pins
+  // Only the three resets together clear it, so a resync that a core or fab reset discards
+  // on its way to the pins leaves it as it was.
+  always_ff @(posedge fab_clk) begin
+    if (fab_restart) begin
+      next_epoch <= 1'b0;
+    end else if (~pin_clear & read_entry.resync) begin
+      next_epoch <= ~read_entry.epoch;
+    end
+  end
+
+  // Bring it into the core clock
+  ers_sync u_next_epoch_sync (
+    .clk(core_clk),
+    .reset(1'b0),
+    .async_in(next_epoch),
+    .sync_out(next_epoch_core)
+  );
+
   // Check the write side
   always_ff @(posedge core_clk) begin
     if (!core_clear) begin
