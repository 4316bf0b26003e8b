diff -ruN a/tb/ers_tb.sv b/tb/ers_tb.sv
--- a/tb/ers_tb.sv
+++ b/tb/ers_tb.sv
@@ -17,7 +17,11 @@
   localparam int GRANT_CORE_CYCLES = 8;
   localparam int DROP_CORE_CYCLES = 10;
   localparam int FIFO_FAB_CYCLES = 6;
-  localparam int INIT_DONE_CYCLES = 2048;
+  localparam int INIT_DONE_CYCLES = 1024;
+  localparam int INIT_FIRST_CYCLES = 5;
+  localparam int INIT_GAP_MIN = 4;
+  localparam int INIT_GAP_MAX = 5;
+  localparam int WINDOW_MIN_CYCLES = 128;
   localparam int UNITS_AHEAD = 4;
   localparam int RELEASE_READ_CYCLES = 6;
   localparam int COUNTER_LAG = 8;
@@ -281,8 +285,9 @@
   int balance [VCS];
   int init_left [VCS];
   int init_value [VCS];
-  int lossless_pool [VCS];
-  real lossless_due [VC_SLOTS][$];
+  int grant_pool [VCS];
+  real grant_due [VC_SLOTS][$];
+  real grant_left_tx [VC_SLOTS][$];
   real lossless_read_bound [VC_SLOTS][$];
   real lossless_grant_time [VC_SLOTS][$];
   bit lossless_bound_behind [VC_SLOTS][$];
@@ -298,12 +303,18 @@
   real drop_message_time [VC_SLOTS][$];
   int drop_returned [VCS];
   bit resync_pending = 1'b0;
+  bit resync_behind = 1'b0;
   bit resync_after_full_reset = 1'b0;
   int resync_count = 0;
+  real resync_driven = 0.0;
   real grant_blackout_end = 0.0;
   bit cr_quiet = 1'b0;
   real cr_quiet_from = 0.0;
   int initial_grants_seen = 0;
+  real initial_grant_times [$];
+  real initial_gap_ns = 0.0;
+  real last_old_lossless_time = 0.0;
+  real grant_after_tx_ns = 0.0;
   int grant_entries = 0;
   int drop_entries = 0;
 
@@ -331,6 +342,8 @@
   longint rx_stall_cycles = 0;
   bit lossless_never_waits = 1'b0;
   int lossless_wait = 0;
+  int buffered_packet [2] = '{-1, -1};
+  int buffered_beat [2] = '{0, 0};
   longint rx_ready_low_cycles = 0;
   int rx_ready_low_run = 0;
   int rx_ready_longest_run = 0;
@@ -855,8 +868,9 @@
       balance[v] = 0;
       init_left[v] = 0;
       init_value[v] = 0;
-      lossless_pool[v] = 0;
-      lossless_due[v].delete();
+      grant_pool[v] = 0;
+      grant_due[v].delete();
+      grant_left_tx[v].delete();
       lossless_read_bound[v].delete();
       lossless_grant_time[v].delete();
       lossless_bound_behind[v].delete();
@@ -977,11 +991,15 @@
       rx_ready_low_run = 0;
     end
 
-    // With N x G <= RESERVE a lossless packet always fits at once; an expiry or a bank slot costs at most two cycles
-    if (rx_valid === 1'b1 && rx_ready !== 1'b1 && current_packet >= 0 && rst_core_n && core_edges_high > READY_BY_EDGE &&
-        packet_class[current_packet] < CLASSES && class_lossless(packet_class[current_packet])) begin
+    // With N x G <= RESERVE a lossless packet always fits at once; an expiry or a bank slot costs at most two cycles.
+    // A lossless packet that waits for room has had its SOP taken, so the older of the two beats that fill the input
+    // buffer is a later beat of it. An SOP that waits there for room in the release queue, which can take longer,
+    // is left out.
+    if (rx_valid === 1'b1 && rx_ready !== 1'b1 && buffered_packet[1] >= 0 && buffered_beat[1] > 0 && rst_core_n &&
+        core_edges_high > READY_BY_EDGE && packet_class[buffered_packet[1]] < CLASSES &&
+        class_lossless(packet_class[buffered_packet[1]])) begin
       lossless_wait++;
-      if (lossless_never_waits && lossless_wait == 3) fail($sformatf("lossless packet %0d waits for room", current_packet));
+      if (lossless_never_waits && lossless_wait == 3) fail($sformatf("lossless packet %0d waits for room", buffered_packet[1]));
     end else begin
       lossless_wait = 0;
     end
@@ -996,6 +1014,7 @@
     end
 
     // A core reset cuts the packet in progress; the next beat sent is an SOP
+    if (!rst_core_n) buffered_packet = '{-1, -1};
     if (!rst_core_n && current_packet >= 0 && (current_beat > 0 || transfer)) begin
       packet_state[current_packet] = LOST;
       current_packet = -1;
@@ -1006,6 +1025,10 @@
     if (transfer && current_packet >= 0 && rst_core_n) begin
       rx_beats_total++;
       rx_beats_since_reset++;
+      buffered_packet[1] = buffered_packet[0];
+      buffered_beat[1] = buffered_beat[0];
+      buffered_packet[0] = current_packet;
+      buffered_beat[0] = current_beat;
       if (current_beat == 0) begin
         packet_sop_time[current_packet] = $realtime;
         packet_sop_low[current_packet] = rx_ready_low_cycles;
@@ -1201,7 +1224,13 @@
     end
   endfunction
 
-  // Account a unit whose last beat left tx: a lossless one is owed a grant within the bound.
+  // A lossless VC, or a lossy one whose initial grant is at most the floor, is granted every freed unit at once,
+  // because the floor then always covers all it owes
+  function automatic bit grant_exact(int vc);
+    return class_lossless(vc % CLASSES) || init_value[vc] <= LOSSY_FLOOR;
+  endfunction
+
+  // Account a unit whose last beat left tx: a unit whose grant is exact is owed it within the bound.
   // Units are read out in tx order and at most four ahead, so a unit was read no earlier than the last beat of the
   // unit four places before it, and no earlier than 6 clk_core cycles after the EOP transfer that released its packet.
   function automatic void unit_left(int id);
@@ -1220,11 +1249,16 @@
       lossless_read_bound[vc].push_back(read_bound);
       lossless_bound_behind[vc].push_back(behind);
       pair_grants(vc);
-      if (lossless_pool[vc] > 0) lossless_pool[vc]--;
-      else lossless_due[vc].push_back($realtime + GRANT_CORE_CYCLES * core_period + (FIFO_FAB_CYCLES + 1) * fab_period + 0.01);
     end else begin
       lossy_dequeued[vc]++;
     end
+    if (!grant_exact(vc)) return;
+    if (grant_pool[vc] > 0) begin
+      grant_pool[vc]--;
+    end else begin
+      grant_due[vc].push_back($realtime + GRANT_CORE_CYCLES * core_period + (FIFO_FAB_CYCLES + 1) * fab_period + 0.01);
+      grant_left_tx[vc].push_back($realtime);
+    end
   endfunction
 
   always @(posedge clk_core) begin
@@ -1306,7 +1340,10 @@
           if (out_beat % 2 == 1 || out_beat == beats - 1) unit_left(out_packet);
           if (out_beat == beats - 1) begin
             packet_out_order[out_packet] = packets_out++;
-            if (class_lossless(packet_class[out_packet]) && !packet_current(out_packet)) last_old_lossless_out = core_cycle;
+            if (class_lossless(packet_class[out_packet]) && !packet_current(out_packet)) begin
+              last_old_lossless_out = core_cycle;
+              last_old_lossless_time = $realtime;
+            end
             packet_state[out_packet] = EMITTED;
             sent_count[packet_class[out_packet]]++;
             out_packet = -1;
@@ -1346,16 +1383,72 @@
     end
   endfunction
 
+  // Length of the resync window: FLIGHT_TIME, but never shorter than the sweep of the credit records
+  function automatic int window_cycles();
+    return model_flight_time > WINDOW_MIN_CYCLES ? int'(model_flight_time) : WINDOW_MIN_CYCLES;
+  endfunction
+
+  // Latest end of the resync window as the pins show it: the resync was written no later than it was driven,
+  // and the last old lossless unit was freed no later than it left tx
+  function automatic real window_end_bound();
+    real window_end;
+    window_end = resync_driven + window_cycles() * core_period;
+    return last_old_lossless_time > window_end ? last_old_lossless_time : window_end;
+  endfunction
+
+  // Hold an initial grant, driven at the given time, to the bounds of its FIFO write. An entry reaches the pins
+  // after its write and at most 6 clk_fab cycles later, so at the pins grant n + 1 comes within 5 + 5 n
+  // clk_core cycles of the window end plus those 6 clk_fab cycles, each within 5 clk_core cycles plus 6 clk_fab
+  // cycles of the one before, and no two k places apart less than 4 k clk_core cycles less 6 clk_fab cycles apart.
+  // The last of 192 thus comes within 960 clk_core cycles plus 6 clk_fab cycles, and the lower bound shows only
+  // over three or more places.
+  function automatic void check_initial_grant(int vc, real driven);
+    int n;
+    real slack;
+    real bound;
+    n = initial_grant_times.size();
+    slack = FIFO_FAB_CYCLES * fab_period + 0.01;
+    bound = (INIT_FIRST_CYCLES + n * INIT_GAP_MAX) * core_period + slack;
+    if (driven > window_end_bound() + bound) begin
+      fail($sformatf("initial grant %0d (VC %0d) %0.2f ns after the latest end of the window, bound %0.2f ns", n + 1, vc,
+                     driven - window_end_bound(), bound));
+    end
+    if (n > 0) begin
+      if (driven - initial_grant_times[n - 1] > initial_gap_ns) initial_gap_ns = driven - initial_grant_times[n - 1];
+      if (driven > initial_grant_times[n - 1] + INIT_GAP_MAX * core_period + slack) begin
+        fail($sformatf("initial grant %0d (VC %0d) %0.2f ns after the one before", n + 1, vc, driven - initial_grant_times[n - 1]));
+      end
+    end
+    for (int k = 0; k < n; k++) begin
+      if (driven < initial_grant_times[k] + (n - k) * INIT_GAP_MIN * core_period - slack) begin
+        fail($sformatf("initial grant %0d (VC %0d) only %0.2f ns after grant %0d", n + 1, vc, driven - initial_grant_times[k], k + 1));
+        break;
+      end
+    end
+    initial_grant_times.push_back(driven);
+  endfunction
+
+  // Pair a grant with the units of its VC that left tx, earliest first; a grant ahead of its unit is kept
+  function automatic void settle_grant(int vc, int count, real driven);
+    while (count > 0 && grant_due[vc].size() > 0) begin
+      void'(grant_due[vc].pop_front());
+      if (driven - grant_left_tx[vc][0] > grant_after_tx_ns) grant_after_tx_ns = driven - grant_left_tx[vc][0];
+      void'(grant_left_tx[vc].pop_front());
+      count--;
+    end
+    grant_pool[vc] += count;
+  endfunction
+
   always @(posedge clk_fab) begin
     int vc;
     int count;
-    int initial_part;
 
     if (fab_settled && !rst_fab_n && fab_edges_low >= 2) begin
       if ({cr_grant_valid, cr_drop_valid, cr_resync} !== 3'b000) fail("cr_ valid output in the fab reset");
     end
 
-    if (fab_settled && rst_fab_n && fab_edges_high >= 1) begin
+    // At the first edge after the fab reset pin falls, the outputs sampled were still driven before the reset
+    if (fab_settled && (rst_fab_n || fab_edges_low == 0) && fab_edges_high >= 1) begin
       if ($isunknown({cr_grant_valid, cr_drop_valid, cr_resync})) fail("cr_ valid output unknown");
 
       // Idle lanes carry zeros
@@ -1368,32 +1461,43 @@
       if (cr_quiet && $realtime >= cr_quiet_from && (cr_grant_valid || cr_drop_valid)) fail("credit entry between a reset and its resync");
       if ((cr_grant_valid || cr_drop_valid) && $realtime < grant_blackout_end) fail("credit entry within the flight time after the resync");
 
-      // Resync
+      // Resync: its epoch is the complement of the last one seen here, or 0 after all three resets
       if (cr_resync) begin
         if (!resync_pending) fail("resync without a core or fab reset");
-        if (!resync_after_full_reset && cr_epoch === bench_epoch) fail($sformatf("resync keeps epoch %0d", cr_epoch));
-        if (resync_after_full_reset && cr_epoch !== 1'b0) fail("resync after a full reset with epoch 1");
+        if (!resync_after_full_reset && cr_epoch === bench_epoch) fail($sformatf("resync repeats epoch %0d", cr_epoch));
+        if (resync_after_full_reset && cr_epoch !== 1'b0) fail("first resync after a full reset with epoch 1");
         check_old_units_gone(cr_epoch);
         note($sformatf("resync, epoch %0d", cr_epoch));
         bench_epoch = cr_epoch;
         credit_generation++;
         resync_count++;
-        resync_pending = 1'b0;
         resync_after_full_reset = 1'b0;
-        cr_quiet = 1'b0;
-        grant_blackout_end = $realtime + model_flight_time * core_period - FIFO_FAB_CYCLES * fab_period - 0.01;
         clear_credits();
-        for (int v = 0; v < VCS; v++) begin
-          init_left[v] = class_init_grant(v % CLASSES);
-          init_value[v] = init_left[v];
+
+        // The resync of an earlier reset can still pass while the cr_ outputs follow a core reset
+        if (resync_behind && $realtime < cr_quiet_from) begin
+          note("resync of the reset before the last one");
+          resync_behind = 1'b0;
+        end else begin
+          resync_pending = 1'b0;
+          resync_behind = 1'b0;
+          cr_quiet = 1'b0;
+          resync_driven = $realtime - fab_period;
+          grant_blackout_end = $realtime + window_cycles() * core_period - FIFO_FAB_CYCLES * fab_period - 0.01;
+          for (int v = 0; v < VCS; v++) begin
+            init_left[v] = class_init_grant(v % CLASSES);
+            init_value[v] = init_left[v];
+          end
+          initial_grants_seen = 0;
+          initial_grant_times.delete();
         end
-        initial_grants_seen = 0;
       end
 
       if (cr_grant_valid && int'(cr_grant_cls) >= CLASSES) fail("lane 0 grant for a class out of range");
       if (cr_drop_valid && int'(cr_drop_cls) >= CLASSES) fail("lane 1 return for a class out of range");
 
-      // Lane 0: the first grant of each VC after a resync is its initial grant
+      // Lane 0: the first grant of each VC after a resync is its initial grant, alone in its entry.
+      // The entry sampled at this edge was launched at the one before.
       if (cr_grant_valid) begin
         grant_entries++;
         vc = vc_of(int'(cr_grant_src), int'(cr_grant_cls));
@@ -1401,27 +1505,20 @@
         balance[vc] += count;
         if (init_left[vc] > 0) begin
           if (count != init_left[vc]) fail($sformatf("initial grant of %0d to VC %0d, expected %0d", count, vc, init_left[vc]));
-          initial_part = count < init_left[vc] ? count : init_left[vc];
-          init_left[vc] -= initial_part;
-          count -= initial_part;
+          init_left[vc] = 0;
           initial_grants_seen++;
-        end
-        if (count > 0) begin
+          check_initial_grant(vc, $realtime - fab_period);
+        end else begin
           if (class_lossless(vc % CLASSES)) begin
-            // The entry sampled at this edge was launched at the one before
             repeat (count) lossless_grant_time[vc].push_back($realtime - fab_period);
             pair_grants(vc);
-            while (count > 0 && lossless_due[vc].size() > 0) begin
-              void'(lossless_due[vc].pop_front());
-              count--;
-            end
-            lossless_pool[vc] += count;
           end else begin
             lossy_granted[vc] += count;
             if (lossy_granted[vc] > lossy_dequeued[vc] + UNITS_AHEAD) begin
               fail($sformatf("lossy VC %0d granted %0d credits for %0d freed units", vc, lossy_granted[vc], lossy_dequeued[vc]));
             end
           end
+          if (grant_exact(vc)) settle_grant(vc, count, $realtime - fab_period);
         end
         if (balance[vc] > init_value[vc]) begin
           fail($sformatf("VC %0d (src %0d cls %0d) holds %0d credits, more than its initial grant %0d", vc, vc / CLASSES,
@@ -1440,11 +1537,13 @@
         drop_message_time[vc].push_back($realtime);
       end
 
-      // Lossless grants owed from tx
+      // Grants owed for units that left tx
       for (int v = 0; v < VCS; v++) begin
-        if (lossless_due[v].size() > 0 && $realtime > lossless_due[v][0]) begin
-          fail($sformatf("lossless grant for VC %0d (src %0d cls %0d) later than the bound", v, v / CLASSES, v % CLASSES));
-          lossless_due[v].delete();
+        if (grant_due[v].size() > 0 && $realtime > grant_due[v][0]) begin
+          fail($sformatf("grant for VC %0d (src %0d cls %0d) later than the bound after its unit left tx", v, v / CLASSES,
+                         v % CLASSES));
+          grant_due[v].delete();
+          grant_left_tx[v].delete();
         end
       end
     end
@@ -1457,7 +1556,8 @@
     cr_quiet_from = $realtime + quiet_delay + 0.01;
     resync_pending = 1'b1;
     for (int v = 0; v < VCS; v++) begin
-      lossless_due[v].delete();
+      grant_due[v].delete();
+      grant_left_tx[v].delete();
       lossless_read_bound[v].delete();
       lossless_grant_time[v].delete();
       lossless_bound_behind[v].delete();
@@ -1520,7 +1620,16 @@
   task automatic apply_reset(bit core, bit cfg, bit fab, int cfg_cycles);
     @(posedge clk_core);
     #(core_period * 0.3);
+    assert_resets(core, cfg, fab);
+    repeat (cfg_cycles) @(posedge clk_cfg);
+    #(core_period * 0.4);
+    release_resets(core, cfg, fab);
+  endtask
+
+  // Take a set of reset pins low now and forget what they clear
+  task automatic assert_resets(bit core, bit cfg, bit fab);
     note($sformatf("reset core %0d cfg %0d fab %0d", core, cfg, fab));
+    if (core || fab) resync_behind = resync_pending;
     if (core) begin
       rst_core_n = 1'b0;
       core_resets++;
@@ -1538,8 +1647,9 @@
     end
     if (core && cfg) model_defaults();
     if (core && cfg && fab) resync_after_full_reset = 1'b1;
-    repeat (cfg_cycles) @(posedge clk_cfg);
-    #(core_period * 0.4);
+  endtask
+
+  task automatic release_resets(bit core, bit cfg, bit fab);
     if (core) rst_core_n = 1'b1;
     if (cfg) rst_cfg_n = 1'b1;
     if (fab) rst_fab_n = 1'b1;
@@ -1828,7 +1938,7 @@
         return;
       end
     end
-    window_end = core_cycle + model_flight_time;
+    window_end = core_cycle + window_cycles();
     forever begin
       read_register(ADDR_STATUS, status);
       if (status[3] === 1'b1) break;
@@ -2357,6 +2467,10 @@
     note("W before AW");
     data_before_address();
     check_register(ADDR_GAP_TIMEOUT);
+
+    note("a write whose handshakes meet the edge at which the cfg reset acts");
+    write_meets_cfg_reset();
+    foreach (writable[i]) check_register(writable[i]);
   endtask
 
   // Hold a write response and offer a second write: neither ready may rise until the response is taken
@@ -3010,6 +3124,18 @@
     traffic_queue_depth = 4;
     repeat (1500) @(posedge clk_core);
 
+    note("initial grants while the drain frees a unit of the new epoch every second cycle");
+    init_grants_under_load();
+
+    note("resyncs of a fab reset discarded by a core or fab reset, with FLIGHT_TIME below the record sweep");
+    write_register(ADDR_FLIGHT_TIME, 32);
+    discard_resyncs(1'b0, 1'b1);
+    discard_resyncs(1'b0, 1'b0);
+    wait_grants(1'b1);
+    write_register(ADDR_FLIGHT_TIME, 600);
+    traffic_on = 1'b1;
+    repeat (1000) @(posedge clk_core);
+
     note("cfg and fab resets together: without the core reset the epoch toggles and the configuration stays");
     if (bench_epoch !== 1'b0) begin
       apply_reset(1'b0, 1'b0, 1'b1, 10);
@@ -3036,6 +3162,13 @@
     check_register(ADDR_RESERVE);
     check_register(ADDR_FLIGHT_TIME);
     wait_grants(1'b1);
+
+    note("resyncs after all three resets discarded by a fab reset");
+    traffic_on = 1'b0;
+    wait_quiet(QUIET_LIMIT);
+    discard_resyncs(1'b1, 1'b0);
+    wait_grants(1'b1);
+    traffic_on = 1'b1;
     repeat (1500) @(posedge clk_core);
     traffic_on = 1'b0;
     wait_quiet(QUIET_LIMIT);
@@ -3043,6 +3176,187 @@
     check_counters();
   endtask
 
+  // Stream one-unit packets at full rate through the initial grants after a fab reset, never two in a row on one
+  // VC, so that freed units never merge and one reaches the engine every second cycle. Units stored before the
+  // resync are old and return nothing, so the stream runs only on VCs whose initial grant has come, and spreads
+  // as the grants come. Every sixth packet is a late duplicate, so that lane 1 returns run meanwhile.
+  task automatic init_grants_under_load();
+    int vc;
+    int last_vc;
+    int id;
+    int sent;
+    int duplicates;
+    int grants;
+    int vcs_used;
+    bit used [VCS];
+    longint start;
+    longint done_at;
+    traffic_on = 1'b0;
+    wait_quiet(QUIET_LIMIT);
+    tx_pause = 1'b0;
+    tx_ready_percent = 100;
+    rx_bubble_percent = 0;
+    apply_reset(1'b0, 1'b0, 1'b1, 10);
+    while (resync_pending) @(posedge clk_core);
+    grant_after_tx_ns = 0.0;
+    initial_gap_ns = 0.0;
+    grants = 0;
+    for (int v = 0; v < VCS; v++) begin
+      used[v] = 1'b0;
+      if (init_value[v] > 0) grants++;
+    end
+
+    // Keep two packets queued until the last initial grant, and for a while after it
+    start = core_cycle;
+    done_at = -1;
+    last_vc = -1;
+    sent = 0;
+    duplicates = 0;
+    while (done_at < 0 || core_cycle < done_at + 300) begin
+      @(posedge clk_core);
+      if (core_cycle - start > QUIET_LIMIT) begin
+        fail($sformatf("%0d of %0d initial grants seen under load", initial_grants_seen, grants));
+        break;
+      end
+      if (done_at < 0 && initial_grants_seen == grants) done_at = core_cycle;
+      if (send_queue.size() >= 2) continue;
+      vc = next_stream_vc(last_vc, sent % 6 == 5);
+      if (vc < 0) continue;
+
+      // Number a duplicate 100 behind the next, which puts it at least 156 past E whatever is still in flight
+      if (sent % 6 == 5) begin
+        id = new_packet(vc / CLASSES, vc % CLASSES, next_seq[vc] - 100, 64, bench_epoch, MAY_DROP);
+        duplicates++;
+      end else begin
+        id = new_packet(vc / CLASSES, vc % CLASSES, next_seq[vc], 64, bench_epoch,
+                        class_lossless(vc % CLASSES) ? MUST_PASS : MAY_DROP);
+        next_seq[vc] = (next_seq[vc] + 1) & 255;
+      end
+      balance[vc]--;
+      send_queue.push_back(id);
+      used[vc] = 1'b1;
+      last_vc = vc;
+      sent++;
+    end
+    wait_quiet(QUIET_LIMIT);
+    vcs_used = 0;
+    foreach (used[v]) if (used[v]) vcs_used++;
+    note($sformatf("%0d packets on %0d VCs, %0d of them late duplicates, through %0d initial grants", sent, vcs_used,
+                   duplicates, initial_grants_seen));
+    note($sformatf("longest gap between initial grants %0.2f ns (bound %0.2f ns), longest grant after its unit left tx %0.2f ns (bound %0.2f ns)",
+                   initial_gap_ns, INIT_GAP_MAX * core_period + FIFO_FAB_CYCLES * fab_period, grant_after_tx_ns,
+                   GRANT_CORE_CYCLES * core_period + FIFO_FAB_CYCLES * fab_period));
+    match_drops($realtime);
+  endtask
+
+  // The next VC after the last one that holds a credit of its exact initial grant; a late duplicate needs a VC
+  // whose record is valid
+  function automatic int next_stream_vc(int last_vc, bit duplicate);
+    int vc;
+    for (int k = 1; k <= VCS; k++) begin
+      vc = (last_vc + k + VCS) % VCS;
+      if (vc == last_vc || init_left[vc] > 0 || init_value[vc] == 0 || balance[vc] < 1 || !grant_exact(vc)) continue;
+      if (duplicate && !record_valid[vc]) continue;
+      return vc;
+    end
+    return -1;
+  endfunction
+
+  // Discard the resync of a first reset (fab alone, or all three) with a second one (core or fab), asserted in each
+  // clk_fab cycle from 12 cycles before the resync reaches the pins until 2 after. The write is not visible, but
+  // it comes at most 6 clk_fab cycles before the pins, and the second reset acts two or three edges after its pin
+  // falls, so the trials span it. Each trial waits for the resync of the second reset, whose epoch the monitor
+  // holds to the last one seen at the pins.
+  task automatic discard_resyncs(bit first_full, bit second_core);
+    int distance;
+    int seen;
+    int trials;
+    int discarded;
+    longint start;
+
+    // Measure the distance from the release to the resync
+    apply_reset(first_full, first_full, 1'b1, 10);
+    distance = 0;
+    while (resync_pending) begin
+      @(posedge clk_fab);
+      if (++distance > QUIET_LIMIT) begin
+        fail("no resync after the first reset");
+        return;
+      end
+    end
+
+    // Move the second reset one clk_fab cycle per trial
+    trials = 0;
+    discarded = 0;
+    for (int offset = distance - 12; offset <= distance + 2; offset++) begin
+      if (offset < 0) continue;
+      apply_reset(first_full, first_full, 1'b1, 10);
+      seen = resync_count;
+      repeat (offset) @(posedge clk_fab);
+      #(fab_period * 0.3);
+      assert_resets(second_core, 1'b0, !second_core);
+      repeat (10) @(posedge clk_cfg);
+      #(core_period * 0.4);
+      release_resets(second_core, 1'b0, !second_core);
+      start = core_cycle;
+      while (resync_pending) begin
+        @(posedge clk_core);
+        if (core_cycle - start > QUIET_LIMIT) begin
+          fail("no resync after the second reset");
+          return;
+        end
+      end
+      trials++;
+      if (resync_count == seen + 1) discarded++;
+    end
+    note($sformatf("%0d trials with a %0s reset up to %0d clk_fab cycles after the release of the first, %0d resyncs of the first reset not seen at the pins",
+                   trials, second_core ? "core" : "fab", distance + 2, discarded));
+  endtask
+
+  // Offer a write at the clk_cfg edge at which a cfg reset takes effect. With both handshakes at that edge the
+  // write is carried out whole and only its response is lost; with one of them alone it has no effect.
+  task automatic write_meets_cfg_reset();
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] value;
+    address = class_address(1, QUANTUM);
+    for (int variant = 0; variant < 3; variant++) begin
+      data = model_value(address) ^ 32'h0000_ffff;
+      #0.05;
+      while (write_busy) cfg_step();
+      write_busy = 1'b1;
+      while (!(cfg_awready_seen && cfg_wready_seen)) cfg_step();
+      cfg_awaddr = address;
+      cfg_wdata = data;
+      cfg_wstrb = 4'hf;
+      cfg_bready = 1'b1;
+      cfg_awvalid = variant != 2;
+      cfg_wvalid = variant != 1;
+
+      // Take the pin low between edges, so that the reset acts at the edge of the handshakes
+      #(core_period * 0.5);
+      assert_resets(1'b0, 1'b1, 1'b0);
+      cfg_step();
+      if (cfg_awvalid && !cfg_awready_seen || cfg_wvalid && !cfg_wready_seen) fail("write not taken at the edge where the cfg reset acts");
+      if (variant == 0) model_write(address, data, 4'hf);
+      cfg_awvalid = 1'b0;
+      cfg_wvalid = 1'b0;
+      repeat (10) @(posedge clk_cfg);
+      #(core_period * 0.4);
+      release_resets(1'b0, 1'b1, 1'b0);
+      cfg_bready = 1'b0;
+      write_busy = 1'b0;
+
+      read_register(address, value);
+      if (value !== model_value(address)) begin
+        fail($sformatf("%s at the edge of the cfg reset left 0x%08h in 0x%03h, expected 0x%08h",
+                       variant == 0 ? "write with AW and W" : variant == 1 ? "AW alone" : "W alone", value, address,
+                       model_value(address)));
+      end
+    end
+    note("writes with AW and W, AW alone and W alone at the cfg reset edge checked");
+  endtask
+
   // Send an old-epoch lossless packet so that its SOP arrives 16 cycles before FLIGHT_TIME has passed since
   // the resync was seen; the window must still mark it old
   task automatic resync_flight_edge();
