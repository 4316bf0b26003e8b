diff -ruN a/tb/ers_tb.sv b/tb/ers_tb.sv
--- a/tb/ers_tb.sv	2026-12-22 18:52:36.023899008 +0000
+++ b/tb/ers_tb.sv	2026-12-22 19:26:08.388302069 +0000
@@ -2197,6 +2197,7 @@
         write_register(ADDR_RESERVE, 256);
       end
       "room": set_lossless(CLASSES - 1, 2);
+      "quanta": for (int c = 0; c < CLASSES; c++) write_register(class_address(c, INIT_GRANT), 256);
       default: ;
     endcase
     write_register(ADDR_FLIGHT_TIME, test_name == "resets" ? 600 : 200);
@@ -3786,6 +3787,107 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // Drain with small quanta
+
+  // Queue packets in order on one VC of each class, the classes in turn, waiting for the credits of each
+  task automatic queue_in_turn(int source, int classes [$], int count, int low, int high, ref int ids [$]);
+    int vc;
+    int length;
+    longint start;
+    for (int k = 0; k < count; k++) begin
+      foreach (classes[n]) begin
+        vc = vc_of(source, classes[n]);
+        length = random_range(low, high);
+        start = core_cycle;
+        while (balance[vc] < units_of(length)) begin
+          core_step();
+          if (core_cycle - start > QUIET_LIMIT) begin
+            fail($sformatf("VC %0d holds %0d credits, short of a packet of %0d bytes", vc, balance[vc], length));
+            return;
+          end
+        end
+        balance[vc] -= units_of(length);
+        ids.push_back(new_packet(source, classes[n], next_seq[vc], length, bench_epoch, MUST_PASS));
+        send_queue.push_back(ids[$]);
+        next_seq[vc] = (next_seq[vc] + 1) & 255;
+      end
+    end
+  endtask
+
+  // Hold tx while rx takes the packets, then let tx run and count the cycles in which tx_ready is 1 and tx_valid
+  // 0, from the first packet's first beat to the last packet's last beat
+  task automatic drain_loaded(int source, int classes [$], int count, int low, int high, int limit);
+    int ids [$];
+    int idle;
+    int waiting;
+    longint start;
+    longint first;
+    tx_pause = 1'b1;
+    queue_in_turn(source, classes, count, low, high, ids);
+    start = core_cycle;
+    while (!source_idle()) begin
+      core_step();
+      if (core_cycle - start > QUIET_LIMIT) begin
+        fail("rx did not take the packets with tx held");
+        return;
+      end
+    end
+    core_step(20);
+
+    tx_pause = 1'b0;
+    start = core_cycle;
+    first = -1;
+    idle = 0;
+    waiting = ids.size();
+    while (waiting > 0 && core_cycle - start < limit) begin
+      core_step();
+      waiting = 0;
+      foreach (ids[k]) if (packet_state[ids[k]] != EMITTED) waiting++;
+      if (first < 0 && tx_valid === 1'b1) first = core_cycle;
+      if (waiting > 0 && first >= 0 && tx_ready === 1'b1 && tx_valid !== 1'b1) idle++;
+    end
+    note($sformatf("%0d packets out in %0d cycles, tx idle with tx_ready 1 for %0d cycles, %0d still waiting",
+                   ids.size() - waiting, core_cycle - start, idle, waiting));
+    if (idle > 0) fail($sformatf("tx idle for %0d cycles with tx_ready 1 and packets to send", idle));
+    if (waiting > 0) fail($sformatf("%0d packets still waiting %0d cycles after tx_ready rose", waiting, limit));
+    wait_quiet(QUIET_LIMIT);
+  endtask
+
+  // Run the drain with quanta of 1 and of 0, where the round robin finds no class ready for thousands of cycles
+  // or for good, so that every start rests on the choice made while no class is ready
+  task automatic test_quanta();
+    int pairs [3][2];
+    int classes [$];
+    int single [$];
+    int ids [$];
+    write_register(ADDR_GAP_TIMEOUT, 0);
+    pairs = '{'{0, 1}, '{2, 3}, '{4, 5}};
+
+    foreach (pairs[p]) begin
+      classes = '{pairs[p][0], pairs[p][1]};
+      note($sformatf("quanta of 1 on classes %0d and %0d, four packets each", classes[0], classes[1]));
+      foreach (classes[n]) write_register(class_address(classes[n], QUANTUM), 1);
+      drain_loaded(11, classes, 4, 1500, 3000, 20000);
+    end
+
+    pairs = '{'{0, 3}, '{1, 4}, '{2, 5}};
+    foreach (pairs[p]) begin
+      classes = '{pairs[p][0], pairs[p][1]};
+      note($sformatf("quanta of 0 on classes %0d and %0d with their deficits below zero, three packets each", classes[0],
+                     classes[1]));
+      foreach (classes[n]) begin
+        write_register(class_address(classes[n], QUANTUM), 0);
+        single = '{classes[n]};
+        queue_in_turn(12, single, 6, 2000, 4000, ids);
+        wait_quiet(QUIET_LIMIT);
+      end
+      drain_loaded(12, classes, 3, 1000, 3000, 20000);
+    end
+    check_credits_final();
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // Main
 
   // Split a list of tests at its commas
@@ -3838,6 +3940,7 @@
         "reorder": test_reorder();
         "resets": test_resets();
         "room": test_room();
+        "quanta": test_quanta();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
