--- /dev/null
+++ b/tb/ers_admission_checks.sv
@@ -0,0 +1,55 @@
+// Admission loop checks
+
+// Bound into ers_admission by a bench of its own, since the sign-off bench acts at the pins alone
+module ers_admission_checks
+  import ers_pkg::*;
+(
+  input logic clk,
+  input logic reset,
+  input logic sop_take,
+  input logic decision_valid,
+  input logic decision_keep,
+  input logic [CLASS_BITS-1:0] packet_class,
+  input logic [7:0] packet_units,
+  input logic free_valid,
+  input logic [CLASS_BITS-1:0] free_cls,
+  input logic [9:0] free_count,
+  input logic [9:0] occupancy [NUM_CLASSES]
+);
+
+  // Counts expected in the cycle after a kept decision
+  logic kept;
+  logic [CLASS_BITS-1:0] kept_class;
+  logic [9:0] expected_free;
+  logic [9:0] expected_occupancy;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      kept <= 1'b0;
+    end else begin
+      kept <= decision_keep;
+    end
+    kept_class <= packet_class;
+    expected_free <= free_count + {9'd0, free_valid} - {2'd0, packet_units};
+    expected_occupancy <= occupancy[int'(packet_class) % NUM_CLASSES] + {2'd0, packet_units} -
+                          {9'd0, free_valid & (free_cls == packet_class)};
+  end
+
+  // Close the two-cycle loop: a kept packet is in the free count and in its class's occupancy in the cycle after
+  // its decision, and no SOP is taken in a decision's own cycle, so the next SOP is judged on the updated counts
+  always @(posedge clk) begin
+    if (!reset && kept) begin
+      if (free_count !== expected_free) begin
+        $error("free count %0d in the cycle after a kept decision, expected %0d", free_count, expected_free);
+      end
+      if (occupancy[int'(kept_class) % NUM_CLASSES] !== expected_occupancy) begin
+        $error("occupancy of class %0d is %0d in the cycle after a kept decision, expected %0d", kept_class,
+               occupancy[int'(kept_class) % NUM_CLASSES], expected_occupancy);
+      end
+    end
+    if (!reset && decision_valid && sop_take) $error("SOP taken in the cycle of an admission decision");
+  end
+
+endmodule
+
+bind ers_admission ers_admission_checks u_admission_checks (.*);
diff -u a/tb/ers_tb.sv b/tb/ers_tb.sv
--- a/tb/ers_tb.sv
+++ b/tb/ers_tb.sv
@@ -205,6 +205,7 @@
   logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;
   logic [63:0] read_random_state;
   int error_count = 0;
+  longint watchdog_from = 0;
 
   // Time
   longint core_cycle = 0;
@@ -2060,6 +2061,73 @@
     start_block();
   endtask
 
+  // Set the generators from a seed, as at the start of a run
+  function automatic void seed_generators(int value);
+    random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(value) << 17) ^ 64'(value);
+    sink_random_state = random_state ^ 64'h9e37_79b9_7f4a_7c15;
+    pass_random_state = random_state ^ 64'hc2b2_ae3d_27d4_eb4f;
+    read_random_state = random_state ^ 64'h1656_67b1_9e37_79f9;
+  endfunction
+
+  // Put back the settings that a test may leave changed, at their values of the start of a run
+  function automatic void bench_defaults();
+    axi_delay_percent = 0;
+    axi_skew_percent = 0;
+    class_order_check = 1'b1;
+    rx_bubble_percent = 0;
+    lossless_never_waits = 1'b0;
+    tx_ready_percent = 100;
+    tx_pause = 1'b0;
+    pt_pattern = 0;
+    traffic_on = 1'b0;
+    traffic_source_low = 0;
+    traffic_source_high = SOURCES - 1;
+    traffic_classes = '1;
+    traffic_reorder_percent = 0;
+    traffic_queue_depth = 4;
+    traffic_length_mode = 0;
+    traffic_lossless_limit = 1024;
+    traffic_batch_units = 1000;
+    gap_first = 0;
+    credit_grant_ns = -1.0;
+    credit_grant_behind_ns = -1.0;
+    credit_grants_paired = 0;
+    grant_entries = 0;
+    drop_entries = 0;
+  endfunction
+
+  // Start a test that has a seed of its own exactly as a run of that test alone starts. All three resets are
+  // asserted, and the start waits for the next multiple of 10,000 clk_core cycles, where clk_core, clk_cfg and
+  // clk_fab have the phases of time zero again. The generators, the settings and the watchdog start there.
+  localparam longint PHASE_PS = 8889000;
+
+  task automatic restart_alone(int test_seed);
+    longint target;
+    note($sformatf("all three resets before test=%s seed=%0d, which starts as it would alone", test_name, test_seed));
+    @(posedge clk_core);
+    pause(core_period * 0.3);
+    assert_resets(1'b1, 1'b1, 1'b1);
+    if (core_period != 0.8889) fail("a test with a seed of its own needs the clk_core period of 0.8889 ns");
+    while (traffic_on || !source_idle()) begin
+      traffic_on = 1'b0;
+      send_queue.delete();
+      rx_idle_left = 0;
+      core_step();
+    end
+    target = (now_ps() / PHASE_PS + 2) * PHASE_PS + 51;
+    #(real'(target - now_ps()) / 1000.0);
+
+    // Put clk_cfg back in phase with clk_core, which a test that held the clocks can have turned over
+    clk_cfg = 1'b0;
+    seed = test_seed;
+    seed_generators(seed);
+    bench_defaults();
+    watchdog_from = core_cycle;
+    drive_idle();
+    note($sformatf("test=%s seed=%0d clk_core %0.4f ns", test_name, seed, core_period));
+    start_block();
+  endtask
+
   // Wait for the resync and the initial grants, holding STATUS to the epoch seen at the pins
   task automatic wait_grants(bit strict);
     logic [31:0] status;
@@ -2128,6 +2196,7 @@
         set_lossless(CLASSES - 1, 8);
         write_register(ADDR_RESERVE, 256);
       end
+      "room": set_lossless(CLASSES - 1, 2);
       default: ;
     endcase
     write_register(ADDR_FLIGHT_TIME, test_name == "resets" ? 600 : 200);
@@ -2794,7 +2863,8 @@
       bytes = class_bytes_out[c] - start_bytes[c];
       expected = int'(total * (c + 1) / (CLASSES * (CLASSES + 1) / 2));
       tolerance = 256 * (c + 1) + 2 * 128;
-      note($sformatf("class %0d sent %0d of %0d bytes, its quantum gives %0d", c, bytes, total, expected));
+      note($sformatf("class %0d sent %0d of %0d bytes, its quantum gives %0d, off by %0d bytes (%0.2f%% of its share) against a tolerance of %0d",
+                     c, bytes, total, expected, bytes - expected, 100.0 * real'(bytes - expected) / real'(expected), tolerance));
       if (bytes > expected + tolerance || bytes < expected - tolerance) fail($sformatf("class %0d share off its quantum", c));
     end
     traffic_on = 1'b0;
@@ -2873,6 +2943,18 @@
     note($sformatf("classes %0d to 7 discarded: at full rate, counted only in RX_BEATS, no credit and no record", CLASSES));
     source = 10;
 
+    // Send one packet in order on each VC that a discarded class could alias and whose record is not valid yet,
+    // since the first packet of a VC after a core reset sets E and would leave at once
+    for (int k = CLASSES; k < 8; k++) begin
+      vc = vc_of(source + 1, k - CLASSES);
+      if (record_valid[vc]) continue;
+      note($sformatf("VC %0d (src %0d cls %0d) has no record yet, so it first gets a packet in order", vc, source + 1,
+                     k - CLASSES));
+      balance[vc] -= 1;
+      send_queue.push_back(new_packet(source + 1, k - CLASSES, next_seq[vc], 64, bench_epoch, MUST_PASS));
+      next_seq[vc] = (next_seq[vc] + 1) & 255;
+    end
+
     // Open a gap on each VC that a discarded class could alias
     for (int k = CLASSES; k < 8; k++) begin
       vc = vc_of(source + 1, k - CLASSES);
@@ -3568,6 +3650,141 @@
     end
   endtask
 
+  // Release queue room while two gaps expire behind a lossless packet that waits for room
+  int room_rank [VCS];
+
+  function automatic int room_packet(int source, int cls, int seq, int length, int fate, int rank);
+    int vc;
+    int id;
+    vc = vc_of(source, cls);
+    id = new_packet(source, cls, seq, length, bench_epoch, fate);
+    packet_rank[id] = room_rank[vc] + rank;
+    balance[vc] -= units_of(length);
+    if (balance[vc] < 0) fail($sformatf("room packet %0d needs credits that VC %0d does not hold", id, vc));
+    return id;
+  endfunction
+
+  // With tx paused, the fillers of the held gaps make slow entries at the head of the release queue and the
+  // lossless stream fills the buffer, so that 17 entries stay in use for about 20 cycles while the lossless packet
+  // waits for a unit with the late duplicate's SOP behind it in the input buffer. Two expiries decided then bring
+  // 19 entries, and on release 1.3's RTL the SOP then waits at the head of the input buffer for room.
+  task automatic room_trial(int held_vcs, int stream, int write_delay, int resume_delay);
+    int first;
+    int id;
+    int vc;
+    int units;
+    int lossless_packet;
+    int late_packet;
+    logic [31:0] skipped_before;
+    logic [31:0] value;
+    first = packet_count;
+    read_register(counter_address(1, SKIPPED), skipped_before);
+    write_register(ADDR_GAP_TIMEOUT, 0);
+    tx_pause = 1'b1;
+
+    // Hold eight packets behind a missing number on each of the first VCs of class 0
+    for (int source = 0; source < held_vcs; source++) begin
+      vc = vc_of(source, 0);
+      for (int k = 1; k <= WINDOW; k++) send_queue.push_back(room_packet(source, 0, next_seq[vc] + k, 64, MUST_PASS, k));
+    end
+
+    // Open a gap on two VCs of class 1
+    for (int source = 20; source < 22; source++) begin
+      vc = vc_of(source, 1);
+      send_queue.push_back(room_packet(source, 1, next_seq[vc] + 1, 64, MUST_PASS, 1));
+    end
+
+    // Fill the buffer in order over classes 1 to 4 up to the units of the fillers and the stream, spread so
+    // that no class reaches its threshold. The drain reads four units ahead of the paused tx, which frees them.
+    units = BUFFER_UNITS + UNITS_AHEAD - WINDOW * held_vcs - 2 - held_vcs - stream;
+    for (int k = 0; units > 0; k++) begin
+      vc = vc_of(k / 4 % 16, 1 + k % 4);
+      send_queue.push_back(room_packet(k / 4 % 16, 1 + k % 4, next_seq[vc], units >= 16 ? 1024 : 64 * units, MUST_PASS, 0));
+      units -= units >= 16 ? 16 : units;
+      room_rank[vc]++;
+      next_seq[vc] = (next_seq[vc] + 1) & 255;
+    end
+    wait_sent(QUIET_LIMIT);
+    core_step(50);
+
+    // Fill the gaps of class 0, each filler releasing eight, then stream lossless packets in order, each an
+    // entry of its own, until the buffer is full
+    for (int source = 0; source < held_vcs; source++) begin
+      vc = vc_of(source, 0);
+      send_queue.push_back(room_packet(source, 0, next_seq[vc], 64, MUST_PASS, 0));
+      room_rank[vc] += WINDOW + 1;
+      next_seq[vc] = (next_seq[vc] + WINDOW + 1) & 255;
+    end
+    for (int k = 0; k < stream; k++) begin
+      vc = vc_of(k, CLASSES - 1);
+      send_queue.push_back(room_packet(k, CLASSES - 1, next_seq[vc], 64, MUST_PASS, 0));
+      room_rank[vc]++;
+      next_seq[vc] = (next_seq[vc] + 1) & 255;
+    end
+
+    // Offer a lossless packet, which waits for room, and a late duplicate behind it
+    vc = vc_of(30, CLASSES - 1);
+    lossless_packet = room_packet(30, CLASSES - 1, next_seq[vc], 64, MUST_PASS, 0);
+    room_rank[vc]++;
+    next_seq[vc] = (next_seq[vc] + 1) & 255;
+    send_queue.push_back(lossless_packet);
+    vc = vc_of(0, 2);
+    late_packet = room_packet(0, 2, next_seq[vc] - 100, 64, MAY_DROP, 0);
+    send_queue.push_back(late_packet);
+
+    // Start the ticks a given time after the lossless SOP, and let tx run a given time later
+    while (packet_state[lossless_packet] == WAITING || current_packet == lossless_packet && current_beat == 0) core_step();
+    core_step(write_delay);
+    write_register(ADDR_GAP_TIMEOUT, 1);
+    core_step(resume_delay);
+    tx_pause = 1'b0;
+    wait_quiet(QUIET_LIMIT);
+    for (int source = 20; source < 22; source++) begin
+      vc = vc_of(source, 1);
+      room_rank[vc] += 2;
+      next_seq[vc] = (next_seq[vc] + 2) & 255;
+    end
+
+    // Account the packets that were dropped, and the two gaps that expired
+    for (id = first; id < packet_count; id++) begin
+      if (packet_state[id] == ACCEPTED) resolve_dropped(id, "dropped in the room trial");
+    end
+    match_drops($realtime);
+    read_register(counter_address(1, SKIPPED), value);
+    if (value - skipped_before != 32'd2) fail($sformatf("SKIPPED(1) grew by %0d for two expiries", value - skipped_before));
+    write_register(ADDR_GAP_TIMEOUT, 0);
+  endtask
+
+  task automatic test_room();
+    int write_delay;
+    int resume_delay;
+    class_order_check = 1'b0;
+    foreach (vc_last_rank[v]) vc_last_rank[v] = -1;
+    foreach (room_rank[v]) room_rank[v] = 0;
+    for (int c = 0; c < CLASSES - 1; c++) write_register(class_address(c, CTRL), 32'h90);
+
+    // Give every VC of the test a valid record
+    for (int source = 0; source < SOURCES; source++) begin
+      for (int c = 0; c < CLASSES; c++) send_queue.push_back(room_packet(source, c, next_seq[vc_of(source, c)], 64, MUST_PASS, 0));
+      for (int c = 0; c < CLASSES; c++) begin
+        room_rank[vc_of(source, c)]++;
+        next_seq[vc_of(source, c)]++;
+      end
+    end
+    wait_quiet(QUIET_LIMIT);
+
+    // Move the ticks across the time in which 17 entries stay in use, so that whatever the release engine's
+    // pace, one trial decides both expiries there
+    for (int trial = 0; trial < 8; trial++) begin
+      write_delay = 2 * trial;
+      resume_delay = 6;
+      note($sformatf("room trial %0d: ticks from %0d cycles after the lossless SOP, tx %0d cycles later", trial,
+                     write_delay, resume_delay));
+      room_trial(5, 14, write_delay, resume_delay);
+    end
+    check_credits_final();
+  endtask
+
   // ---------------------------------------------------------------------------------------------
   // Main
 
@@ -3586,24 +3803,29 @@
   initial begin : main
     string run_name;
     string tests [$];
+    string seed_list;
+    string seed_names [$];
+    int seeds [$];
     void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
+    if ($value$plusargs("seed=%s", seed_list)) split_tests(seed_list, seed_names);
+    foreach (seed_names[k]) seeds.push_back(seed_names[k].atoi());
+    if (seeds.size() > 0) seed = seeds[0];
     void'($value$plusargs("max_errors=%d", max_errors));
-    random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) << 17) ^ 64'(seed);
-    sink_random_state = random_state ^ 64'h9e37_79b9_7f4a_7c15;
-    pass_random_state = random_state ^ 64'hc2b2_ae3d_27d4_eb4f;
-    read_random_state = random_state ^ 64'h1656_67b1_9e37_79f9;
+    seed_generators(seed);
     for (int c = 0; c < CLASSES; c++) class_bytes_out[c] = 0;
     pause(STEP_NS);
     drive_idle();
     note($sformatf("test=%s seed=%0d clk_core %0.4f ns", test_name, seed, core_period));
 
-    // Run each test of the list, the later ones from all three resets
+    // Run each test of the list, the later ones from all three resets. With one seed for each test, every later
+    // test starts as it would alone.
     run_name = test_name;
     split_tests(run_name, tests);
+    if (seeds.size() > 1 && seeds.size() != tests.size()) fail("+seed lists a number of seeds other than the number of tests");
     foreach (tests[k]) begin
       test_name = tests[k];
       if (k == 0) start_block();
+      else if (seeds.size() > 1) restart_alone(seeds[k]);
       else restart_block();
       case (test_name)
         "workload": test_workload();
@@ -3615,6 +3837,7 @@
         "admission": test_admission();
         "reorder": test_reorder();
         "resets": test_resets();
+        "room": test_room();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
@@ -3628,7 +3851,7 @@
     longint limit;
     limit = 100000;
     void'($value$plusargs("watchdog=%d", limit));
-    while (core_cycle < limit) #1000.0;
+    while (core_cycle - watchdog_from < limit) #1000.0;
     fail($sformatf("watchdog after %0d core cycles", limit));
     $display("BENCH FAIL test=%s watchdog", test_name);
     $finish;
