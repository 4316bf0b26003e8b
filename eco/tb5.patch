diff -ruN a/tb/ers_tb.sv b/tb/ers_tb.sv
--- a/tb/ers_tb.sv	2026-12-22 23:09:16.675542553 +0000
+++ b/tb/ers_tb.sv	2026-12-22 23:50:38.231968388 +0000
@@ -383,6 +383,9 @@
   bit pt_reset_edge [4];
   int pt_pattern = 0;
   int pt_checked = 0;
+  // Set by test=shift_exit for the first clk_fab edge after the clocks run again, whose cr_ and pass-through
+  // outputs still show what the clock mux edge out of shift mode loaded, before the fab reset acts
+  bit scan_exit_fab = 1'b0;
 
   // Random traffic
   bit traffic_on = 1'b0;
@@ -1536,7 +1539,7 @@
     end
 
     // At the first edge after the fab reset pin falls, the outputs sampled were still driven before the reset
-    if (fab_settled && (rst_fab_n || fab_edges_low == 0) && fab_edges_high >= 1) begin
+    if (fab_settled && (rst_fab_n || fab_edges_low == 0) && fab_edges_high >= 1 && !scan_exit_fab) begin
       if ($isunknown({cr_grant_valid, cr_drop_valid, cr_resync})) fail("cr_ valid output unknown");
 
       // Idle lanes carry zeros
@@ -1698,7 +1701,9 @@
   always @(posedge clk_fab) begin
     logic [527:0] next_value;
     logic [527:0] expected;
-    if (fab_settled && fab_cycle >= 4) begin
+    if (scan_exit_fab) begin
+      scan_exit_fab <= 1'b0;
+    end else if (fab_settled && fab_cycle >= 4) begin
       if (pt_reset_edge[(fab_cycle - 1) % 4] || pt_reset_edge[(fab_cycle - 2) % 4]) expected = '0;
       else expected = pt_history[(fab_cycle - 3) % 4];
       if (pt_out_data !== expected) begin
@@ -4087,6 +4092,92 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // Shift mode left before the resets
+
+  // Leave shift mode with clk_core and clk_fab standing high and scan_clk low, so that the clock muxes pass an
+  // edge that reads the state left by shift mode, and assert all three resets only afterwards, as the interface
+  // allows: functional behaviour after shift mode is defined only after all three resets have been asserted
+  // together. No check may fire from the start of shift mode until then.
+  //
+  // Each trial runs traffic with tx_ready stalls and stops the clocks while a packet is part sent, with rx_valid
+  // and rx_ready 1. In shift mode scan_clk clocks the block while rx holds that beat, so in the RTL each edge with
+  // rx_ready 1 takes it again. The trial shifts until the block has taken as many beats as the packet had left
+  // and shows rx_ready 1: the exit edge then takes a beat without SOP where a new packet must start, which the
+  // ingress check reads as a fault. A netlist shifts its chains instead, up to SHIFT_EXIT_LIMIT cycles.
+  localparam int SHIFT_EXIT_LIMIT = 400;
+  localparam int SHIFT_EXIT_TRIALS = 2;
+
+  task automatic test_shift_exit();
+    int wait_cycles;
+    int remaining;
+    int taken;
+    int shifts;
+    for (int trial = 0; trial < SHIFT_EXIT_TRIALS; trial++) begin
+      // Traffic with tx_ready stalls, then a packet part sent, its beat waiting with rx_ready 1
+      tx_ready_percent = 70;
+      traffic_on = 1'b1;
+      core_step(random_range(300, 600));
+      wait_cycles = 0;
+      while (!(current_packet >= 0 && current_beat > 0 && rx_valid === 1'b1 && rx_ready === 1'b1) && wait_cycles < 2000)
+      begin
+        core_step();
+        wait_cycles++;
+      end
+      traffic_on = 1'b0;
+      if (current_packet < 0 || rx_ready !== 1'b1) fail("no packet part sent with rx_ready 1 before shift mode");
+
+      // Packets still queued would go out after the resets on credits of the old epoch
+      send_queue.delete();
+      remaining = beats_of(packet_length[current_packet]) - current_beat;
+      note($sformatf("trial %0d: packet %0d stopped with %0d of its %0d beats left", trial, current_packet, remaining,
+                     beats_of(packet_length[current_packet])));
+
+      // Stop the functional clocks high and shift random data
+      clocks_held = 1'b1;
+      pause(2.0 * fab_period);
+      @(negedge scan_clk);
+      #(STEP_NS);
+      scan_mode = 1'b1;
+      scan_en = 1'b1;
+      taken = 0;
+      shifts = 0;
+      while (shifts < SHIFT_EXIT_LIMIT && !(taken >= remaining && rx_ready === 1'b1)) begin
+        if (rx_ready === 1'b1) taken++;
+        scan_in = 12'(random_word());
+        @(negedge scan_clk);
+        #(STEP_NS);
+        shifts++;
+      end
+
+      // Leave shift mode 2 ns after scan_en falls: the core and fab clock muxes rise from scan_clk's 0 to the held 1
+      // of their functional clocks. Assert the resets 2 ns later, then let the clocks run again.
+      scan_en = 1'b0;
+      pause(2.0);
+      scan_mode = 1'b0;
+      pause(2.0);
+      note($sformatf("trial %0d: %0d scan_clk cycles shifted, %0d with rx_ready 1; shift mode left before the resets",
+                     trial, shifts, taken));
+      assert_resets(1'b1, 1'b1, 1'b1);
+      scan_in = '0;
+
+      // The first fab edge samples the cr_ and pass-through outputs that the exit edge loaded
+      foreach (pt_reset_edge[i]) pt_reset_edge[i] = 1'b1;
+      scan_exit_fab = 1'b1;
+      clocks_held = 1'b0;
+      tx_ready_percent = 100;
+      start_block();
+    end
+
+    // Check traffic after the last trial's resets
+    traffic_on = 1'b1;
+    core_step(2000);
+    traffic_on = 1'b0;
+    wait_quiet(QUIET_LIMIT);
+    check_credits_final();
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // Main
 
   // Split a list of tests at its commas
@@ -4141,6 +4232,7 @@
         "room": test_room();
         "gap": test_gap();
         "shift": test_shift();
+        "shift_exit": test_shift_exit();
         "quanta": test_quanta();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
