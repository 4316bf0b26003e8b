diff -ruN -x '*.orig' a/tb/ers_tb.sv b/tb/ers_tb.sv
--- a/tb/ers_tb.sv	2026-12-22 19:01:13.740809543 +0000
+++ b/tb/ers_tb.sv	2026-12-22 19:49:41.757531595 +0000
@@ -3786,6 +3786,205 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // Gap age across a record write that keeps it
+
+  localparam int GAP_PERIOD = 100;
+
+  longint gap_push_offset = 0;
+
+  // Queue a packet so that its EOP is transferred in the given core cycle, from the source's delay seen so far
+  task automatic send_at(int id, longint eop_cycle);
+    longint push_cycle;
+    push_cycle = eop_cycle - gap_push_offset - beats_of(packet_length[id]);
+    if (push_cycle < core_cycle) fail($sformatf("packet %0d queued too late for its EOP at cycle %0d", id, eop_cycle));
+    while (core_cycle < push_cycle) core_step();
+    send_queue.push_back(id);
+    while (packet_state[id] == WAITING || packet_state[id] == SENDING) core_step();
+    if (packet_eop_cycle[id] != eop_cycle) begin
+      fail($sformatf("packet %0d ended at cycle %0d, not at cycle %0d", id, packet_eop_cycle[id], eop_cycle));
+    end
+  endtask
+
+  // Send a packet now and learn the source's delay from its EOP
+  task automatic send_now(int id);
+    longint push_cycle;
+    push_cycle = core_cycle;
+    send_queue.push_back(id);
+    while (packet_state[id] == WAITING || packet_state[id] == SENDING) core_step();
+    gap_push_offset = packet_eop_cycle[id] - push_cycle - beats_of(packet_length[id]);
+  endtask
+
+  // Cycles from an EOP to the first cycle in which rx_ready is low, or -1 when it stays high
+  task automatic first_low_after(longint eop_cycle, int limit, output int lateness);
+    lateness = -1;
+    while (core_cycle < eop_cycle + limit) begin
+      core_step();
+      if (rx_ready !== 1'b1) begin
+        lateness = int'(core_cycle - eop_cycle);
+        return;
+      end
+    end
+  endtask
+
+  // Open a gap on a fresh VC: b leaves, b + 3 of 512 bytes is held behind the missing b + 1 and its EOP starts
+  // the age. Kind 0 sends no more, kind 1 a late duplicate, kind 2 b + 2 dropped at admission and kind 3 b + 4,
+  // which is held. Returns the lateness of the expiry after the age's EOP.
+  task automatic gap_trial(int source, int kind, longint age_eop, int tick, output int lateness);
+    localparam int B = 10;
+    int cls;
+    int vc;
+    int ids [3];
+    int filler;
+    longint start_low;
+    cls = kind == 2 ? 2 : 1;
+    vc = vc_of(source, cls);
+    vc_last_rank[vc] = -1;
+    ids[0] = new_packet(source, cls, B, 64, bench_epoch, MUST_PASS);
+    ids[1] = new_packet(source, cls, B + 3, 512, bench_epoch, MUST_PASS);
+    ids[2] = -1;
+    packet_rank[ids[0]] = 0;
+    packet_rank[ids[1]] = 1;
+    filler = -1;
+    case (kind)
+      1: filler = new_packet(source, cls, B - 5, 64, bench_epoch, MUST_DROP);
+      2: filler = new_packet(source, cls, B + 2, 64, bench_epoch, MUST_DROP);
+      3: begin
+        filler = new_packet(source, cls, B + 4, 64, bench_epoch, MUST_PASS);
+        packet_rank[filler] = 2;
+      end
+      default: ;
+    endcase
+    if (kind == 1) packet_late[filler] = 1'b1;
+    balance[vc] -= 9 + (filler >= 0 ? 1 : 0);
+
+    // Let b leave before the held packet, so that its class holds just the 8 units of b + 3
+    send_now(ids[0]);
+    core_step(40);
+    send_at(ids[1], age_eop);
+    start_low = rx_ready_low_cycles;
+    if (filler >= 0) send_at(filler, age_eop + tick * GAP_PERIOD);
+    first_low_after(age_eop, 3 * GAP_PERIOD + 16 + GAP_PERIOD + 20, lateness);
+    wait_quiet(QUIET_LIMIT);
+    if (packet_state[ids[1]] != EMITTED) fail($sformatf("held packet %0d not released by its expiry", ids[1]));
+    if (kind == 3 && packet_state[filler] != EMITTED) fail($sformatf("held packet %0d not released by its expiry", filler));
+    if (kind == 1 || kind == 2) resolve_dropped(filler, kind == 1 ? "late duplicate" : "admission");
+    if (rx_ready_low_cycles - start_low != 2) fail($sformatf("rx_ready low for %0d cycles for one expiry", rx_ready_low_cycles - start_low));
+  endtask
+
+  task automatic test_gap();
+    string kind_names [4] = '{"no packet", "a late duplicate", "b + 2 dropped at admission", "b + 4 held"};
+    int lateness;
+    int first_lateness;
+    int longest;
+    int source;
+    int low;
+    int high;
+    int middle;
+    longint first_eop;
+    longint boundary;
+    longint age_eop;
+    class_order_check = 1'b0;
+    foreach (vc_last_rank[v]) vc_last_rank[v] = -1;
+    write_register(class_address(2, CTRL), 32'h0);
+    write_register(ADDR_GAP_TIMEOUT, GAP_PERIOD);
+    core_step(20);
+
+    // Learn the tick phase from the expiries of lone gaps. The lateness of an expiry falls by one for each cycle
+    // that its EOP comes later, and jumps by a period where the EOP's record write meets a tick, which a new gap
+    // does not count. Search for that EOP phase.
+    source = 1;
+    gap_trial(source++, 0, core_cycle + 60, 0, first_lateness);
+    if (first_lateness < 0) begin
+      fail("no expiry seen for the first gap");
+      return;
+    end
+    first_eop = packet_eop_cycle[packet_count - 1];
+    low = 0;
+    high = GAP_PERIOD;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      age_eop = first_eop + middle + ((core_cycle + 100 - first_eop) / GAP_PERIOD + 1) * GAP_PERIOD;
+      gap_trial(source++, 0, age_eop, 0, lateness);
+      if (lateness + middle - first_lateness == GAP_PERIOD) high = middle;
+      else if (lateness + middle - first_lateness == 0) low = middle;
+      else begin
+        fail($sformatf("expiry %0d cycles after its EOP, %0d cycles after the first gap's phase", lateness, middle));
+        return;
+      end
+    end
+    boundary = first_eop + high;
+    longest = first_lateness - high + GAP_PERIOD;
+    note($sformatf("an EOP record write meets a tick at cycles %0d mod %0d, and its expiry comes %0d cycles after it",
+                   boundary % GAP_PERIOD, GAP_PERIOD, longest));
+    if (longest > 3 * GAP_PERIOD + 16) fail($sformatf("lone expiry %0d cycles after its EOP, beyond %0d", longest, 3 * GAP_PERIOD + 16));
+
+    // Send each kind of packet with its EOP write in the cycle of the first, second or third tick
+    for (int kind = 1; kind <= 3; kind++) begin
+      for (int tick = 1; tick <= 3; tick++) begin
+        age_eop = boundary + ((core_cycle + 100 - boundary) / GAP_PERIOD + 1) * GAP_PERIOD;
+        gap_trial(source++, kind, age_eop, tick, lateness);
+        note($sformatf("%s at tick %0d: expiry %0d cycles after the EOP that started the age", kind_names[kind], tick, lateness));
+        if (lateness < 2 * GAP_PERIOD || lateness > 3 * GAP_PERIOD + 16) begin
+          fail($sformatf("expiry %0d cycles after the EOP that started the age, outside %0d to %0d", lateness,
+                         2 * GAP_PERIOD, 3 * GAP_PERIOD + 16));
+        end else if (lateness != longest) begin
+          fail($sformatf("expiry %0d cycles after the EOP that started the age, not at the third tick (%0d)", lateness, longest));
+        end
+      end
+    end
+    check_credits_final();
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
+  // Shift mode in the middle of a packet
+
+  task automatic test_shift();
+    int id;
+
+    // Take half of a 9,216-byte packet, the next beat waiting with rx_valid
+    id = new_packet(1, 0, 0, MAX_LENGTH, bench_epoch, MAY_DROP);
+    balance[vc_of(1, 0)] -= units_of(MAX_LENGTH);
+    send_queue.push_back(id);
+    while (!(current_packet == id && current_beat == 20)) core_step();
+    note($sformatf("packet %0d stopped after %0d beats with rx_valid %b", id, current_beat, rx_valid));
+
+    // Stop the functional clocks high and shift random data for 300 scan_clk cycles
+    clocks_held = 1'b1;
+    pause(2.0 * fab_period);
+    @(negedge scan_clk);
+    #(STEP_NS);
+    scan_mode = 1'b1;
+    scan_en = 1'b1;
+    for (int k = 0; k < 300; k++) begin
+      scan_in = 12'(random_word());
+      @(negedge scan_clk);
+      #(STEP_NS);
+    end
+    note("300 scan_clk cycles shifted");
+
+    // Assert all three resets in shift mode, then leave it and bring the block up again
+    assert_resets(1'b1, 1'b1, 1'b1);
+    repeat (3) @(negedge scan_clk);
+    #(STEP_NS);
+    scan_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+
+    // Expect 0 from the pass-through until the fab reset ends, because scan_clk already reset both registers
+    foreach (pt_reset_edge[i]) pt_reset_edge[i] = 1'b1;
+    clocks_held = 1'b0;
+    start_block();
+
+    // Check traffic after the resets
+    traffic_on = 1'b1;
+    core_step(3000);
+    traffic_on = 1'b0;
+    wait_quiet(QUIET_LIMIT);
+    check_credits_final();
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // Main
 
   // Split a list of tests at its commas
@@ -3838,6 +4037,8 @@
         "reorder": test_reorder();
         "resets": test_resets();
         "room": test_room();
+        "gap": test_gap();
+        "shift": test_shift();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
