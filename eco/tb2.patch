diff -u a/tb/ers_tb.sv b/tb/ers_tb.sv
--- a/tb/ers_tb.sv
+++ b/tb/ers_tb.sv
@@ -203,10 +203,10 @@
   real core_period = 0.8889;
   real fab_period = 1.0;
   logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;
+  logic [63:0] read_random_state;
   int error_count = 0;
 
   // Time
-  realtime core_rise_time = -1.0;
   longint core_cycle = 0;
   longint fab_cycle = 0;
   longint cfg_cycle = 0;
@@ -276,6 +276,7 @@
   real packet_sop_time [MAX_PACKETS];
   real packet_release_time [MAX_PACKETS];
   longint packet_sop_low [MAX_PACKETS];
+  real packet_bound_time [MAX_PACKETS];
   int packet_units_sent [MAX_PACKETS];
   int packet_out_order [MAX_PACKETS];
   int packets_out = 0;
@@ -343,6 +344,8 @@
   longint rx_beats_since_reset = 0;
   longint rx_stall_cycles = 0;
   bit lossless_never_waits = 1'b0;
+  int sop_behind_wait = -1;
+  bit sop_behind_low = 1'b0;
   int lossless_wait = 0;
   int buffered_packet [2] = '{-1, -1};
   int buffered_beat [2] = '{0, 0};
@@ -413,10 +416,11 @@
   endfunction
 
   // Draw from the bench's own generator, so that every simulator sees one stimulus. The processes woken by a
-  // clk_core edge run in an order of the simulator's choosing, so only the source may draw from it at that edge.
+  // clock edge run in an order of the simulator's choosing, so only the source may draw from it at an edge, and
+  // every other process draws in a sequence step.
   function automatic int unsigned random_word();
-    if ($realtime == core_rise_time && !source_running) begin
-      fail("a process other than the source draws from the bench generator at a clk_core edge");
+    if (now_ps() % 2 == 0 && !source_running) begin
+      fail("a process other than the source draws from the bench generator at a clock edge");
     end
     return next_word(random_state);
   endfunction
@@ -429,6 +433,11 @@
     return int'(random_word() % 100) < percent;
   endfunction
 
+  // The read channel has a generator of its own, because a read and a write can run side by side
+  function automatic bit read_chance(int percent);
+    return int'(next_word(read_random_state) % 100) < percent;
+  endfunction
+
   function automatic void fail(string message);
     error_count++;
     $display("BENCH FAIL core cycle %0d (%0.3f ns): %s", core_cycle, $realtime, message);
@@ -445,6 +454,41 @@
   // ---------------------------------------------------------------------------------------------
   // Clocks
 
+  // Place every clock edge on an even picosecond: clk_core and clk_cfg on multiples of 4 ps, clk_fab and scan_clk
+  // 2 ps off them. No two clock domains then share a time step, and the sequence steps, which fall on odd
+  // picoseconds, never share one with an edge. Rounding moves an edge of clk_core by 2 ps at most.
+  localparam real STEP_NS = 0.051;
+  localparam longint FAB_PHASE_PS = 314;
+
+  // Copy the time before scaling it, since a product with $realtime loses its fraction in Verilator
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  function automatic longint grid_ps(real ns);
+    return 4 * longint'(ns * 1000.0 / 4.0);
+  endfunction
+
+  // Wait about the given time and end on an odd picosecond
+  task automatic pause(real ns);
+    longint target;
+    target = (now_ps() + longint'(ns * 1000.0)) | 1;
+    #(real'(target - now_ps()) / 1000.0);
+  endtask
+
+  // Sequence steps, a little after an edge
+  task automatic core_step(int cycles = 1);
+    repeat (cycles) @(posedge clk_core);
+    #(STEP_NS);
+  endtask
+
+  task automatic fab_step(int cycles = 1);
+    repeat (cycles) @(posedge clk_fab);
+    #(STEP_NS);
+  endtask
+
   // Generate clk_core and clk_cfg in one process so that their rising edges fall in one time step
   initial begin : core_clock
     longint half;
@@ -452,9 +496,8 @@
     half = 0;
     forever begin
       half++;
-      #(real'(half) * core_period / 2.0 - $realtime);
+      #(real'(grid_ps(real'(half) * core_period / 2.0) - now_ps()) / 1000.0);
       if (half % 2 == 1) begin
-        if (!clk_core) core_rise_time = $realtime;
         clk_core = 1'b1;
         if (!clocks_held) clk_cfg = ~clk_cfg;
       end else if (!clocks_held) begin
@@ -465,16 +508,18 @@
 
   // Start clk_fab at an odd phase against clk_core
   initial begin : fab_clock
-    #0.3137;
+    longint half;
+    half = 0;
     forever begin
-      clk_fab = 1'b1;
-      #(fab_period / 2.0);
-      if (!clocks_held) clk_fab = 1'b0;
-      #(fab_period / 2.0);
+      #(real'(FAB_PHASE_PS + grid_ps(real'(half) * fab_period / 2.0) - now_ps()) / 1000.0);
+      if (half % 2 == 0) clk_fab = 1'b1;
+      else if (!clocks_held) clk_fab = 1'b0;
+      half++;
     end
   end
 
   initial begin : shift_clock
+    #0.002;
     forever #5.0 scan_clk = ~scan_clk;
   end
 
@@ -588,9 +633,9 @@
 
   // Tasks drive the slave just after an edge, because Verilator lets a clocked block see a value that a
   // resumed task writes at that same edge
-  task automatic cfg_step();
-    @(posedge clk_cfg);
-    #0.05;
+  task automatic cfg_step(int cycles = 1);
+    repeat (cycles) @(posedge clk_cfg);
+    #(STEP_NS);
   endtask
 
   // Write one register; the model changes at the write edge, and a cfg reset abandons the transfer
@@ -600,7 +645,7 @@
     bit data_done;
     int resets_at_start;
     int guard;
-    #0.05;
+    pause(0.05);
     while (write_busy) cfg_step();
     write_busy = 1'b1;
     resets_at_start = cfg_resets;
@@ -664,7 +709,7 @@
     int resets_at_start;
     int guard;
     bit address_done;
-    #0.05;
+    pause(0.05);
     while (read_busy) cfg_step();
     read_busy = 1'b1;
     resets_at_start = cfg_resets;
@@ -687,7 +732,7 @@
       end
     end
     if (address_done) begin
-      cfg_rready = !chance(axi_delay_percent);
+      cfg_rready = !read_chance(axi_delay_percent);
       guard = 0;
       forever begin
         cfg_step();
@@ -697,7 +742,7 @@
           response = cfg_rresp_seen;
           break;
         end
-        cfg_rready = !chance(axi_delay_percent);
+        cfg_rready = !read_chance(axi_delay_percent);
         if (++guard > 300) begin
           fail($sformatf("AXI read of 0x%03h got no response", address));
           break;
@@ -1022,6 +1067,15 @@
       lossless_wait = 0;
     end
 
+    // An SOP that waits behind a lossless packet of two beats, which waits for room, counts its drop-return bound from
+    // the first edge after its transfer at which rx_ready is 1 again
+    if (sop_behind_wait >= 0 && rx_ready === 1'b1) begin
+      if (sop_behind_low) packet_bound_time[sop_behind_wait] = $realtime;
+      sop_behind_wait = -1;
+    end else if (sop_behind_wait >= 0) begin
+      sop_behind_low = 1'b1;
+    end
+
     // Judge the transfer against the reset
     if (transfer && !rst_core_n && core_edges_low >= 1) fail("rx beat accepted in the core reset");
     if (transfer && rst_core_n && core_edges_high <= READY_LOW_EDGES - 1 && core_settled) begin
@@ -1032,7 +1086,10 @@
     end
 
     // A core reset cuts the packet in progress; the next beat sent is an SOP
-    if (!rst_core_n) buffered_packet = '{-1, -1};
+    if (!rst_core_n) begin
+      buffered_packet = '{-1, -1};
+      sop_behind_wait = -1;
+    end
     if (!rst_core_n && current_packet >= 0 && (current_beat > 0 || transfer)) begin
       packet_state[current_packet] = LOST;
       current_packet = -1;
@@ -1049,7 +1106,14 @@
       buffered_beat[0] = current_beat;
       if (current_beat == 0) begin
         packet_sop_time[current_packet] = $realtime;
+        packet_bound_time[current_packet] = $realtime;
         packet_sop_low[current_packet] = rx_ready_low_cycles;
+        if (!lossless_never_waits && buffered_packet[1] >= 0 && buffered_beat[1] > 0 &&
+            packet_class[buffered_packet[1]] < CLASSES && class_lossless(packet_class[buffered_packet[1]]) &&
+            beats_of(packet_length[buffered_packet[1]]) <= 2) begin
+          sop_behind_wait = current_packet;
+          sop_behind_low = 1'b0;
+        end
       end
       if (current_beat == beats_of(packet_length[current_packet]) - 1 && packet_class[current_packet] >= CLASSES) begin
         packet_state[current_packet] = DISCARDED;
@@ -1129,7 +1193,7 @@
         units = units_of(packet_length[id]);
         key = v * 256 + units;
         if (undecided_from.exists(key) && undecided_from[key] < packet_sop_time[id]) continue;
-        latest = packet_sop_time[id] + DROP_CORE_CYCLES * core_period + (FIFO_FAB_CYCLES + 1) * fab_period + 0.01;
+        latest = packet_bound_time[id] + DROP_CORE_CYCLES * core_period + (FIFO_FAB_CYCLES + 1) * fab_period + 0.01;
         found = 1'b0;
         for (int m = 0; m < drop_message_count[v].size() && !found; m++) begin
           if (drop_message_count[v][m] == units && drop_message_time[v][m] >= packet_sop_time[id] &&
@@ -1147,6 +1211,10 @@
             note($sformatf("lane 1 return of %0d credits for that VC at %0.1f ns after the SOP", drop_message_count[v][m],
                            drop_message_time[v][m] - packet_sop_time[id]));
           end
+          if (packet_bound_time[id] > packet_sop_time[id]) begin
+            note($sformatf("bound counted from %0.1f ns after the SOP, where rx_ready rose again behind a waiting lossless packet",
+                           packet_bound_time[id] - packet_sop_time[id]));
+          end
           fail($sformatf("no lane 1 return of %0d credits within the bound for dropped packet %0d (src %0d cls %0d seq %0d)",
                          units, id, packet_source[id], packet_class[id], packet_seq[id]));
           drop_pending[v].delete(k);
@@ -1587,6 +1655,42 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // Transfer log
+
+  // Print every handshake at the pins with the cycle of its clock, so that two simulators can be compared
+  bit transfer_log = 1'b0;
+  initial transfer_log = $test$plusargs("transfer_log");
+
+  always @(posedge clk_core) begin
+    if (transfer_log && rx_valid === 1'b1 && rx_ready === 1'b1) begin
+      $display("TRANSFER core %0d rx sop %b eop %b empty %0d src %0d cls %0d seq %0d len %0d epoch %b data %h", core_cycle,
+               rx_sop, rx_eop, rx_empty, rx_src, rx_cls, rx_seq, rx_len, rx_epoch, rx_data);
+    end
+    if (transfer_log && tx_valid === 1'b1 && tx_ready === 1'b1) begin
+      $display("TRANSFER core %0d tx sop %b eop %b empty %0d src %0d cls %0d len %0d data %h", core_cycle, tx_sop, tx_eop,
+               tx_empty, tx_src, tx_cls, tx_len, tx_data);
+    end
+  end
+
+  always @(posedge clk_fab) begin
+    if (transfer_log && cr_grant_valid === 1'b1) begin
+      $display("TRANSFER fab %0d grant src %0d cls %0d count %0d", fab_cycle, cr_grant_src, cr_grant_cls, cr_grant_count);
+    end
+    if (transfer_log && cr_drop_valid === 1'b1) begin
+      $display("TRANSFER fab %0d drop src %0d cls %0d count %0d", fab_cycle, cr_drop_src, cr_drop_cls, cr_drop_count);
+    end
+    if (transfer_log && cr_resync === 1'b1) $display("TRANSFER fab %0d resync epoch %b", fab_cycle, cr_epoch);
+  end
+
+  always @(posedge clk_cfg) begin
+    if (transfer_log && cfg_awvalid === 1'b1 && cfg_awready === 1'b1) $display("TRANSFER cfg %0d aw %h", cfg_cycle, cfg_awaddr);
+    if (transfer_log && cfg_wvalid === 1'b1 && cfg_wready === 1'b1) $display("TRANSFER cfg %0d w %h %b", cfg_cycle, cfg_wdata, cfg_wstrb);
+    if (transfer_log && cfg_bvalid === 1'b1 && cfg_bready === 1'b1) $display("TRANSFER cfg %0d b %b", cfg_cycle, cfg_bresp);
+    if (transfer_log && cfg_arvalid === 1'b1 && cfg_arready === 1'b1) $display("TRANSFER cfg %0d ar %h", cfg_cycle, cfg_araddr);
+    if (transfer_log && cfg_rvalid === 1'b1 && cfg_rready === 1'b1) $display("TRANSFER cfg %0d r %h %b", cfg_cycle, cfg_rdata, cfg_rresp);
+  end
+
+  // ---------------------------------------------------------------------------------------------
   // Pass-through checker
 
   // Expect the value driven three edges back, or 0 when either register was in reset
@@ -1638,10 +1742,10 @@
   // Assert a set of resets between edges, hold them and release them together
   task automatic apply_reset(bit core, bit cfg, bit fab, int cfg_cycles);
     @(posedge clk_core);
-    #(core_period * 0.3);
+    pause(core_period * 0.3);
     assert_resets(core, cfg, fab);
     repeat (cfg_cycles) @(posedge clk_cfg);
-    #(core_period * 0.4);
+    pause(core_period * 0.4);
     release_resets(core, cfg, fab);
   endtask
 
@@ -1761,7 +1865,8 @@
     end
   endfunction
 
-  always @(posedge clk_core) begin
+  // Match drops at a falling edge of clk_core, where no other process of the bench runs
+  always @(negedge clk_core) begin
     if (core_cycle % 512 == 0) match_drops($realtime - 100.0);
   end
 
@@ -1774,7 +1879,7 @@
     int idle;
     start = core_cycle;
     while (!source_idle()) begin
-      @(posedge clk_core);
+      core_step();
       if (core_cycle - start > limit) begin
         fail("source did not empty");
         return;
@@ -1782,7 +1887,7 @@
     end
     idle = 0;
     while (idle < 300) begin
-      @(posedge clk_core);
+      core_step();
       if (tx_valid === 1'b1 || out_packet >= 0) idle = 0;
       else idle++;
       if (core_cycle - start > limit) begin
@@ -1790,7 +1895,7 @@
         return;
       end
     end
-    repeat (64) @(posedge clk_fab);
+    fab_step(64);
   endtask
 
   // Resolve the packets that never left, then compare the credits held with the initial grants
@@ -1871,7 +1976,7 @@
     int cls;
     start = core_cycle;
     while (core_cycle - start < cycles - 300) begin
-      repeat (60) @(posedge clk_cfg);
+      cfg_step(60);
       at_read = core_cycle;
       read_register(ADDR_RX_BEATS, value);
       low = rx_beat_history[(at_read - COUNTER_LAG - 1) % 64];
@@ -1894,12 +1999,12 @@
     longint tx_start;
     longint stall_start;
 
-    // Read the counts between edges, where no monitor changes them
-    @(negedge clk_core);
+    // Read the counts in sequence steps, where no monitor changes them
+    core_step();
     rx_start = rx_beats_total;
     tx_start = tx_beats_total;
     stall_start = rx_stall_cycles;
-    repeat (cycles) @(negedge clk_core);
+    core_step(cycles);
     figure_ingress = 1000.0 * real'(rx_beats_total - rx_start) / real'(cycles);
     figure_egress = 1000.0 * real'(tx_beats_total - tx_start) / real'(cycles);
     note($sformatf("%0d cycles: %0.1f beats in and %0.1f out per 1000 cycles, rx stalled %0d cycles", cycles,
@@ -1935,17 +2040,26 @@
     resync_pending = 1'b1;
     resync_after_full_reset = 1'b1;
     repeat (12) @(posedge clk_cfg);
-    #(core_period * 0.4);
+    pause(core_period * 0.4);
     rst_cfg_n = 1'b1;
-    repeat (AXI_BY_EDGE) @(posedge clk_cfg);
+    cfg_step(AXI_BY_EDGE);
     configure();
     repeat (2) @(posedge clk_cfg);
-    #(core_period * 0.4);
+    pause(core_period * 0.4);
     rst_core_n = 1'b1;
     rst_fab_n = 1'b1;
     wait_grants(1'b1);
   endtask
 
+  // Start the next test of a run from all three resets, configured as at the start
+  task automatic restart_block();
+    note($sformatf("all three resets before test=%s", test_name));
+    @(posedge clk_core);
+    pause(core_period * 0.3);
+    assert_resets(1'b1, 1'b1, 1'b1);
+    start_block();
+  endtask
+
   // Wait for the resync and the initial grants, holding STATUS to the epoch seen at the pins
   task automatic wait_grants(bit strict);
     logic [31:0] status;
@@ -1953,7 +2067,7 @@
     longint window_end;
     start = core_cycle;
     while (resync_pending) begin
-      @(posedge clk_core);
+      core_step();
       if (core_cycle - start > QUIET_LIMIT) begin
         fail("no resync after the reset");
         return;
@@ -1972,12 +2086,12 @@
         fail("initial grants not done");
         return;
       end
-      repeat (16) @(posedge clk_cfg);
+      cfg_step(16);
     end
     if (status[0] !== 1'b1 || status[1] !== bench_epoch || status[2] !== 1'b0) begin
       fail($sformatf("STATUS 0x%h after the initial grants, epoch at the pins %0d", status, bench_epoch));
     end
-    repeat (FIFO_FAB_CYCLES + 4) @(posedge clk_fab);
+    fab_step(FIFO_FAB_CYCLES + 4);
     for (int v = 0; v < VCS; v++) begin
       if (init_left[v] != 0) begin
         fail($sformatf("VC %0d missed %0d initial credits", v, init_left[v]));
@@ -2031,8 +2145,9 @@
     int op;
     int target;
     int index;
-    stim_file = $sformatf("tests/cases/%s.c%0d.stim.hex", name, CLASSES);
-    expect_file = $sformatf("tests/cases/%s.c%0d.expect.hex", name, CLASSES);
+    // Read the programs of this release, whose reorder program sends drops into the full release queue
+    stim_file = $sformatf("tests/cases/eco2/%s.c%0d.stim.hex", name, CLASSES);
+    expect_file = $sformatf("tests/cases/eco2/%s.c%0d.expect.hex", name, CLASSES);
     for (int i = 0; i < PROGRAM_WORDS; i++) program_words[i] = '0;
     for (int i = 0; i < EXPECT_WORDS; i++) expect_words[i] = '0;
     $readmemh(stim_file, program_words);
@@ -2069,7 +2184,7 @@
           tx_pause = word[7:0] == 0;
         end
         OP_WAIT_SENT: wait_sent(word[31:0] == 0 ? QUIET_LIMIT : int'(word[31:0]));
-        OP_WAIT: repeat (int'(word[31:0])) @(posedge clk_core);
+        OP_WAIT: core_step(int'(word[31:0]));
         OP_DRAIN: begin
           wait_released(QUIET_LIMIT);
           wait_quiet(QUIET_LIMIT);
@@ -2094,8 +2209,8 @@
           end
         end
         OP_STALLED: begin
-          while (packet_state[target] == WAITING) @(posedge clk_core);
-          repeat (int'(word[31:16])) @(posedge clk_core);
+          while (packet_state[target] == WAITING) core_step();
+          core_step(int'(word[31:16]));
           if (current_packet != target || current_beat > 3) begin
             fail($sformatf("%s: packet %0d not held at its first beats by rx_ready", name, word[15:0]));
           end
@@ -2129,7 +2244,7 @@
     longint start;
     start = core_cycle;
     while (!source_idle()) begin
-      @(posedge clk_core);
+      core_step();
       if (core_cycle - start > limit) begin
         fail("program packets not accepted in time");
         return;
@@ -2147,7 +2262,7 @@
       foreach (program_ids[k]) begin
         if (packet_fate[program_ids[k]] == MUST_PASS && packet_state[program_ids[k]] != EMITTED) pending = 1'b1;
       end
-      if (pending) repeat (16) @(posedge clk_core);
+      if (pending) core_step(16);
       if (core_cycle - start > limit) begin
         fail("program packets that the model sends did not leave");
         return;
@@ -2190,9 +2305,9 @@
   // Read SKIPPED of a class a given number of cycles after the EOP of a packet
   task automatic check_skipped_at(int id, int delay, int cls, int expected);
     logic [31:0] value;
-    while (packet_state[id] == WAITING || packet_state[id] == SENDING) @(posedge clk_core);
+    while (packet_state[id] == WAITING || packet_state[id] == SENDING) core_step();
     if (core_cycle > packet_eop_cycle[id] + delay) fail($sformatf("program is late for the SKIPPED read after packet %0d", id));
-    while (core_cycle < packet_eop_cycle[id] + delay) @(posedge clk_core);
+    while (core_cycle < packet_eop_cycle[id] + delay) core_step();
     read_register(counter_address(cls, SKIPPED), value);
     if (value !== 32'(expected)) begin
       fail($sformatf("SKIPPED(%0d) reads %0d at %0d cycles after packet %0d, expected %0d", cls, value, delay, id, expected));
@@ -2214,9 +2329,9 @@
     traffic_batch_units = 32;
     tx_pause = 1'b1;
     traffic_on = 1'b1;
-    repeat (500) @(posedge clk_core);
+    core_step(500);
     tx_pause = 1'b0;
-    repeat (1000) @(posedge clk_core);
+    core_step(1000);
     fork
       measure_window(window, 1'b0, 1'b0);
       read_counters_running(window);
@@ -2238,18 +2353,18 @@
     traffic_on = 1'b1;
     note("tx_ready at random, one half");
     tx_ready_percent = 50;
-    repeat (3000) @(posedge clk_core);
+    core_step(3000);
     note("tx_ready at random, one in eight");
     tx_ready_percent = 12;
-    repeat (2000) @(posedge clk_core);
+    core_step(2000);
     note("tx paused for 4000 cycles");
     tx_pause = 1'b1;
-    repeat (4000) @(posedge clk_core);
+    core_step(4000);
     tx_pause = 1'b0;
     note("tx_ready at random, nine in ten, rx with bubbles");
     tx_ready_percent = 90;
     rx_bubble_percent = 30;
-    repeat (3000) @(posedge clk_core);
+    core_step(3000);
     traffic_on = 1'b0;
     tx_ready_percent = 100;
     rx_bubble_percent = 0;
@@ -2261,21 +2376,21 @@
   task automatic test_passthrough();
     for (int p = 1; p <= 4; p++) begin
       pt_pattern = p;
-      repeat (600) @(posedge clk_fab);
+      fab_step(600);
     end
     pt_pattern = 0;
     traffic_queue_depth = 2;
     traffic_on = 1'b1;
-    repeat (2000) @(posedge clk_fab);
+    fab_step(2000);
     traffic_on = 1'b0;
     wait_quiet(QUIET_LIMIT);
     apply_reset(1'b0, 1'b0, 1'b1, 10);
     wait_grants(1'b1);
-    repeat (500) @(posedge clk_fab);
+    fab_step(500);
     note($sformatf("%0d pass-through cycles compared", pt_checked));
 
     shift_mode_resets();
-    repeat (500) @(posedge clk_fab);
+    fab_step(500);
     traffic_on = 1'b0;
     wait_quiet(QUIET_LIMIT);
     check_credits_final();
@@ -2294,40 +2409,41 @@
     traffic_on = 1'b1;
     wait_cycles = 0;
     while (tx_valid !== 1'b1 && wait_cycles < 2000) begin
-      @(posedge clk_core);
+      core_step();
       wait_cycles++;
     end
     traffic_on = 1'b0;
-    while (!source_idle()) @(posedge clk_core);
+    while (!source_idle()) core_step();
     wait_cycles = 0;
     while (rx_ready !== 1'b1 && wait_cycles < 2000) begin
-      @(posedge clk_core);
+      core_step();
       wait_cycles++;
     end
     if (tx_valid !== 1'b1 || rx_ready !== 1'b1 || cfg_awready !== 1'b1 || cfg_arready !== 1'b1 || pt_out_data == '0)
       fail("outputs not in their idle state before scan mode");
 
     // Stop the functional clocks high
-    @(posedge clk_cfg);
+    cfg_step();
     clocks_held = 1'b1;
-    #(2.0 * fab_period);
+    pause(2.0 * fab_period);
 
     // Assert every reset pin and select scan_clk between scan edges, with scan_en low so that every
     // flop takes its functional input (a capture cycle). With scan_en high the netlist's scan flops
     // would shift their chains instead, so no register could take its reset value.
     @(negedge scan_clk);
+    #(STEP_NS);
     rst_core_n = 1'b0;
     rst_cfg_n = 1'b0;
     rst_fab_n = 1'b0;
     scan_mode = 1'b1;
     scan_en = 1'b0;
-    #1.0;
+    pause(1.0);
     if (tx_valid !== 1'b1 || rx_ready !== 1'b1 || cfg_awready !== 1'b1 || pt_out_data == '0)
       fail("registers reset before any scan_clk edge");
 
     // Clock the resets in with scan_clk
     repeat (3) @(posedge scan_clk);
-    #1.0;
+    pause(1.0);
     if (tx_valid !== 1'b0) fail("tx_valid not 0 after scan_clk capture edges with rst_core_n low");
     if (rx_ready !== 1'b0) fail("rx_ready not 0 after scan_clk capture edges with rst_core_n low");
     if (cfg_awready !== 1'b0 || cfg_arready !== 1'b0)
@@ -2339,6 +2455,7 @@
 
     // Leave scan mode and restart under all three resets
     @(negedge scan_clk);
+    #(STEP_NS);
     scan_mode = 1'b0;
     scan_en = 1'b0;
 
@@ -2497,7 +2614,7 @@
   // Hold a write response and offer a second write: neither ready may rise until the response is taken
   task automatic busy_channel_write();
     int guard;
-    #0.05;
+    pause(0.05);
     while (write_busy) cfg_step();
     write_busy = 1'b1;
     cfg_awaddr = ADDR_FLIGHT_TIME;
@@ -2545,7 +2662,7 @@
 
   task automatic busy_channel_read();
     int guard;
-    #0.05;
+    pause(0.05);
     while (read_busy) cfg_step();
     read_busy = 1'b1;
     cfg_araddr = ADDR_ID;
@@ -2580,7 +2697,7 @@
 
   // Offer W three cycles before AW; the write takes effect at the AW edge
   task automatic data_before_address();
-    #0.05;
+    pause(0.05);
     while (write_busy) cfg_step();
     write_busy = 1'b1;
     cfg_wdata = 32'h0000_0777;
@@ -2624,10 +2741,10 @@
     end
     traffic_length_mode = 5;
     traffic_on = 1'b1;
-    repeat (1500) @(posedge clk_core);
+    core_step(1500);
     window = 8000;
     for (int c = 0; c < CLASSES; c++) start_bytes[c] = class_bytes_out[c];
-    repeat (window) @(posedge clk_core);
+    core_step(window);
     for (int k = 0; k < count; k++) begin
       bytes = class_bytes_out[first + k] - start_bytes[first + k];
       expected = window * rates[k] / 256;
@@ -2667,10 +2784,10 @@
     traffic_length_mode = 7;
     tx_ready_percent = 50;
     traffic_on = 1'b1;
-    repeat (2000) @(posedge clk_core);
+    core_step(2000);
     window = 8000;
     for (int c = 0; c < CLASSES; c++) start_bytes[c] = class_bytes_out[c];
-    repeat (window) @(posedge clk_core);
+    core_step(window);
     total = 0;
     for (int c = 0; c < CLASSES; c++) total += class_bytes_out[c] - start_bytes[c];
     for (int c = 0; c < CLASSES; c++) begin
@@ -2695,15 +2812,15 @@
     traffic_reorder_percent = 20;
     traffic_on = 1'b1;
     note("mixed traffic with tx at full rate");
-    repeat (3000) @(posedge clk_core);
+    core_step(3000);
     note("tx paused: lossless VCs fill the reserve and lossy packets fill the rest");
     tx_pause = 1'b1;
-    repeat (1200) @(posedge clk_core);
+    core_step(1200);
     note("lossy 64-byte packets dropped while the lossless backlog drains");
     traffic_length_mode = 1;
     tx_pause = 1'b0;
     tx_ready_percent = 60;
-    repeat (3000) @(posedge clk_core);
+    core_step(3000);
     traffic_on = 1'b0;
     tx_ready_percent = 100;
     wait_quiet(QUIET_LIMIT);
@@ -2716,7 +2833,7 @@
     traffic_on = 1'b1;
     traffic_classes = '1;
     traffic_classes[0] = 1'b0;
-    repeat (3000) @(posedge clk_core);
+    core_step(3000);
     traffic_on = 1'b0;
     wait_quiet(QUIET_LIMIT);
     for (int v = 0; v < VCS; v++) begin
@@ -2740,6 +2857,9 @@
   // carry. More than 512 units of them follow, which would leave no room if they took any.
   task automatic discard_high_classes();
     int source;
+    int drop_source;
+    int drop_class;
+    int drop_seq;
     int vc;
     int id;
     int beats;
@@ -2772,8 +2892,10 @@
       beats += 5;
     end
     for (int n = 0; n < 5; n++) begin
-      id = new_packet(random_range(0, SOURCES - 1), random_range(CLASSES, 7), random_range(0, 255), n == 2 ? 96 : MAX_LENGTH,
-                      bench_epoch, MUST_DROP);
+      drop_source = random_range(0, SOURCES - 1);
+      drop_class = random_range(CLASSES, 7);
+      drop_seq = random_range(0, 255);
+      id = new_packet(drop_source, drop_class, drop_seq, n == 2 ? 96 : MAX_LENGTH, bench_epoch, MUST_DROP);
       send_queue.push_back(id);
       beats += beats_of(packet_length[id]);
     end
@@ -2827,11 +2949,11 @@
     traffic_length_mode = 1;
     tx_pause = 1'b1;
     traffic_on = 1'b1;
-    repeat (400) @(posedge clk_core);
+    core_step(400);
     traffic_length_mode = 6;
     rx_bubble_percent = bubbles;
     tx_pause = 1'b0;
-    repeat (2) @(posedge clk_core);
+    core_step(2);
     measure_window(600, 1'b1, 1'b1);
     traffic_on = 1'b0;
     rx_bubble_percent = 0;
@@ -2918,7 +3040,7 @@
       end
     end
     wait_sent(QUIET_LIMIT);
-    repeat (200) @(posedge clk_core);
+    core_step(200);
     wait_quiet(QUIET_LIMIT);
     lost = 0;
     foreach (filler[k]) begin
@@ -2968,7 +3090,7 @@
       end
     end
     wait_sent(QUIET_LIMIT);
-    repeat (100) @(posedge clk_core);
+    core_step(100);
     foreach (held[k]) begin
       if (packet_state[held[k]] == EMITTED) fail($sformatf("packet %0d left though its gap cannot expire", held[k]));
     end
@@ -2977,7 +3099,7 @@
     low_start = int'(rx_ready_low_cycles);
     rx_ready_longest_run = 0;
     write_register(ADDR_GAP_TIMEOUT, 64);
-    repeat (3 * 64 + 16 + 2 * count + 64) @(posedge clk_core);
+    core_step(3 * 64 + 16 + 2 * count + 64);
     note($sformatf("rx_ready low for %0d cycles, %0d of them in one run", int'(rx_ready_low_cycles) - low_start,
                    rx_ready_longest_run));
     if (int'(rx_ready_low_cycles) - low_start != 2 * count || rx_ready_longest_run != 2 * count) begin
@@ -3029,7 +3151,7 @@
       send_queue.push_back(ids[0]);
       send_queue.push_back(ids[2]);
       wait_sent(QUIET_LIMIT);
-      repeat (20) @(posedge clk_core);
+      core_step(20);
 
       // Start the ticks and send the filler at this trial's offset
       write_register(ADDR_GAP_TIMEOUT, 16);
@@ -3080,14 +3202,14 @@
     lossless_never_waits = 1'b1;
     traffic_lossless_limit = 512;
     traffic_on = 1'b1;
-    repeat (1500) @(posedge clk_core);
+    core_step(1500);
 
     note("core reset alone: AXI works, counters read 0, a write is kept");
     fork
       apply_reset(1'b1, 1'b0, 1'b0, 10);
       begin
         wait (rst_core_n === 1'b0);
-        repeat (2) @(posedge clk_cfg);
+        cfg_step(2);
         write_register(class_address(3, QUANTUM), 3000);
         read_register(ADDR_RX_BEATS, value);
         if (value !== 32'd0) fail($sformatf("RX_BEATS reads %0d in the core reset", value));
@@ -3098,52 +3220,52 @@
     check_register(class_address(3, QUANTUM));
     check_register(ADDR_RESERVE);
     wait_grants(1'b1);
-    repeat (1500) @(posedge clk_core);
+    core_step(1500);
 
     note("fab reset alone");
     apply_reset(1'b0, 1'b0, 1'b1, 10);
     wait_grants(1'b1);
-    repeat (1500) @(posedge clk_core);
+    core_step(1500);
 
     note("old-epoch lossless packets delayed past the resync");
     traffic_on = 1'b0;
-    while (!source_idle()) @(posedge clk_core);
+    while (!source_idle()) core_step();
     apply_reset(1'b0, 1'b0, 1'b1, 10);
-    while (resync_pending) @(posedge clk_core);
+    while (resync_pending) core_step();
     send_old_packets(CLASSES - 1, 6);
     wait_grants(1'b1);
     traffic_on = 1'b1;
-    repeat (1000) @(posedge clk_core);
+    core_step(1000);
 
     note("an old-epoch lossless packet arriving at the end of the flight time after a core reset");
     resync_flight_edge();
 
     note("cfg reset alone during a write whose response is held");
     cfg_reset_in_write();
-    repeat (1500) @(posedge clk_core);
+    core_step(1500);
 
     note("two fab resets while units of the first epoch stay buffered");
     tx_pause = 1'b1;
-    repeat (300) @(posedge clk_core);
+    core_step(300);
     apply_reset(1'b0, 1'b0, 1'b1, 10);
-    while (resync_pending) @(posedge clk_core);
-    repeat (200) @(posedge clk_core);
+    while (resync_pending) core_step();
+    core_step(200);
     apply_reset(1'b0, 1'b0, 1'b1, 10);
-    repeat (1500) @(posedge clk_core);
+    core_step(1500);
     if (!resync_pending) fail("new epoch opened while units of the epoch before are buffered");
     read_register(ADDR_STATUS, value);
     if (value[2] !== 1'b1) fail("STATUS[2] not 1 while the resync waits");
     tx_pause = 1'b0;
     wait_grants(1'b0);
-    repeat (1000) @(posedge clk_core);
+    core_step(1000);
 
     note("core reset with old-epoch packets still to arrive");
     traffic_queue_depth = 8;
-    repeat (200) @(posedge clk_core);
+    core_step(200);
     apply_reset(1'b1, 1'b0, 1'b0, 10);
     wait_grants(1'b0);
     traffic_queue_depth = 4;
-    repeat (1500) @(posedge clk_core);
+    core_step(1500);
 
     note("initial grants while the drain frees a unit of the new epoch every second cycle");
     init_grants_under_load();
@@ -3155,7 +3277,7 @@
     wait_grants(1'b1);
     write_register(ADDR_FLIGHT_TIME, 600);
     traffic_on = 1'b1;
-    repeat (1000) @(posedge clk_core);
+    core_step(1000);
 
     note("cfg and fab resets together: without the core reset the epoch toggles and the configuration stays");
     if (bench_epoch !== 1'b0) begin
@@ -3166,17 +3288,17 @@
     for (int c = 0; c < CLASSES; c++) check_register(class_address(c, CTRL));
     check_register(ADDR_RESERVE);
     wait_grants(1'b1);
-    repeat (500) @(posedge clk_core);
+    core_step(500);
 
     if (bench_epoch !== 1'b0) begin
       note("fab reset to bring the epoch to 0 before the full reset");
       apply_reset(1'b0, 1'b0, 1'b1, 10);
       wait_grants(1'b0);
-      repeat (500) @(posedge clk_core);
+      core_step(500);
     end
     note("all three resets together with packets of epoch 0 still to arrive");
     traffic_queue_depth = 8;
-    repeat (100) @(posedge clk_core);
+    core_step(100);
     apply_reset(1'b1, 1'b1, 1'b1, 10);
     traffic_queue_depth = 4;
     for (int c = 0; c < CLASSES; c++) check_register(class_address(c, CTRL));
@@ -3190,7 +3312,7 @@
     discard_resyncs(1'b1, 1'b0);
     wait_grants(1'b1);
     traffic_on = 1'b1;
-    repeat (1500) @(posedge clk_core);
+    core_step(1500);
     traffic_on = 1'b0;
     wait_quiet(QUIET_LIMIT);
     check_credits_final();
@@ -3218,7 +3340,7 @@
     tx_ready_percent = 100;
     rx_bubble_percent = 0;
     apply_reset(1'b0, 1'b0, 1'b1, 10);
-    while (resync_pending) @(posedge clk_core);
+    while (resync_pending) core_step();
     grant_after_tx_ns = 0.0;
     initial_gap_ns = 0.0;
     grants = 0;
@@ -3234,7 +3356,7 @@
     sent = 0;
     duplicates = 0;
     while (done_at < 0 || core_cycle < done_at + 300) begin
-      @(posedge clk_core);
+      core_step();
       if (core_cycle - start > QUIET_LIMIT) begin
         fail($sformatf("%0d of %0d initial grants seen under load", initial_grants_seen, grants));
         break;
@@ -3299,7 +3421,7 @@
     apply_reset(first_full, first_full, 1'b1, 10);
     distance = 0;
     while (resync_pending) begin
-      @(posedge clk_fab);
+      fab_step();
       if (++distance > QUIET_LIMIT) begin
         fail("no resync after the first reset");
         return;
@@ -3314,14 +3436,14 @@
       apply_reset(first_full, first_full, 1'b1, 10);
       seen = resync_count;
       repeat (offset) @(posedge clk_fab);
-      #(fab_period * 0.3);
+      pause(fab_period * 0.3);
       assert_resets(second_core, 1'b0, !second_core);
       repeat (10) @(posedge clk_cfg);
-      #(core_period * 0.4);
+      pause(core_period * 0.4);
       release_resets(second_core, 1'b0, !second_core);
       start = core_cycle;
       while (resync_pending) begin
-        @(posedge clk_core);
+        core_step();
         if (core_cycle - start > QUIET_LIMIT) begin
           fail("no resync after the second reset");
           return;
@@ -3343,7 +3465,7 @@
     address = class_address(1, QUANTUM);
     for (int variant = 0; variant < 3; variant++) begin
       data = model_value(address) ^ 32'h0000_ffff;
-      #0.05;
+      pause(0.05);
       while (write_busy) cfg_step();
       write_busy = 1'b1;
       while (!(cfg_awready_seen && cfg_wready_seen)) cfg_step();
@@ -3355,7 +3477,7 @@
       cfg_wvalid = variant != 1;
 
       // Take the pin low between edges, so that the reset acts at the edge of the handshakes
-      #(core_period * 0.5);
+      pause(core_period * 0.5);
       assert_resets(1'b0, 1'b1, 1'b0);
       cfg_step();
       if (cfg_awvalid && !cfg_awready_seen || cfg_wvalid && !cfg_wready_seen) fail("write not taken at the edge where the cfg reset acts");
@@ -3363,7 +3485,7 @@
       cfg_awvalid = 1'b0;
       cfg_wvalid = 1'b0;
       repeat (10) @(posedge clk_cfg);
-      #(core_period * 0.4);
+      pause(core_period * 0.4);
       release_resets(1'b0, 1'b1, 1'b0);
       cfg_bready = 1'b0;
       write_busy = 1'b0;
@@ -3385,21 +3507,21 @@
     int vc;
     int id;
     traffic_on = 1'b0;
-    while (!source_idle()) @(posedge clk_core);
+    while (!source_idle()) core_step();
     wait_quiet(QUIET_LIMIT);
     write_register(ADDR_FLIGHT_TIME, 200);
     apply_reset(1'b1, 1'b0, 1'b0, 10);
-    while (resync_pending) @(posedge clk_core);
+    while (resync_pending) core_step();
     seen = core_cycle;
     vc = vc_of(9, CLASSES - 1);
     id = new_packet(9, CLASSES - 1, next_seq[vc], 512, !bench_epoch, MUST_PASS);
     next_seq[vc] = (next_seq[vc] + 1) & 255;
-    while (core_cycle < seen + model_flight_time - 16 - 2) @(posedge clk_core);
+    while (core_cycle < seen + model_flight_time - 16 - 2) core_step();
     send_queue.push_back(id);
     wait_grants(1'b1);
     write_register(ADDR_FLIGHT_TIME, 600);
     traffic_on = 1'b1;
-    repeat (1000) @(posedge clk_core);
+    core_step(1000);
   endtask
 
   // Send lossless packets on the epoch before the current one; they use no credit of the new epoch
@@ -3417,7 +3539,7 @@
   // A cfg reset while a write response is held keeps the write; a read waits in the first cycle after
   task automatic cfg_reset_in_write();
     logic [31:0] value;
-    #0.05;
+    pause(0.05);
     while (write_busy) cfg_step();
     write_busy = 1'b1;
     cfg_awaddr = class_address(2, QUANTUM);
@@ -3449,31 +3571,55 @@
   // ---------------------------------------------------------------------------------------------
   // Main
 
+  // Split a list of tests at its commas
+  function automatic void split_tests(string list, ref string names [$]);
+    int start;
+    start = 0;
+    for (int k = 0; k <= list.len(); k++) begin
+      if (k == list.len() || list.getc(k) == 8'h2c) begin
+        names.push_back(list.substr(start, k - 1));
+        start = k + 1;
+      end
+    end
+  endfunction
+
   initial begin : main
+    string run_name;
+    string tests [$];
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("max_errors=%d", max_errors));
     random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) << 17) ^ 64'(seed);
     sink_random_state = random_state ^ 64'h9e37_79b9_7f4a_7c15;
     pass_random_state = random_state ^ 64'hc2b2_ae3d_27d4_eb4f;
+    read_random_state = random_state ^ 64'h1656_67b1_9e37_79f9;
     for (int c = 0; c < CLASSES; c++) class_bytes_out[c] = 0;
+    pause(STEP_NS);
     drive_idle();
     note($sformatf("test=%s seed=%0d clk_core %0.4f ns", test_name, seed, core_period));
-    start_block();
-    case (test_name)
-      "workload": test_workload();
-      "backpressure": test_backpressure();
-      "passthrough": test_passthrough();
-      "axi": test_axi();
-      "shaping": test_shaping();
-      "credits": test_credits();
-      "admission": test_admission();
-      "reorder": test_reorder();
-      "resets": test_resets();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // Run each test of the list, the later ones from all three resets
+    run_name = test_name;
+    split_tests(run_name, tests);
+    foreach (tests[k]) begin
+      test_name = tests[k];
+      if (k == 0) start_block();
+      else restart_block();
+      case (test_name)
+        "workload": test_workload();
+        "backpressure": test_backpressure();
+        "passthrough": test_passthrough();
+        "axi": test_axi();
+        "shaping": test_shaping();
+        "credits": test_credits();
+        "admission": test_admission();
+        "reorder": test_reorder();
+        "resets": test_resets();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
     if (error_count == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL test=%s with %0d errors", test_name, error_count);
+    else $display("BENCH FAIL test=%s with %0d errors", run_name, error_count);
     $finish;
   end
 
