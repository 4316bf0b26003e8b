diff -ruN a/tb/ers_epoch_reset_gates.f b/tb/ers_epoch_reset_gates.f
--- a/tb/ers_epoch_reset_gates.f	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/ers_epoch_reset_gates.f	2026-12-22 20:17:50.397608518 +0000
@@ -0,0 +1,6 @@
+-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
+-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
+-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
+-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
+-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
+tb/ers_epoch_reset_tb.sv
diff -ruN a/tb/ers_epoch_reset_tb.f b/tb/ers_epoch_reset_tb.f
--- a/tb/ers_epoch_reset_tb.f	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/ers_epoch_reset_tb.f	2026-12-22 20:17:50.397687586 +0000
@@ -0,0 +1,7 @@
+rtl/ers_sync.sv
+rtl/ers_reset_sync.sv
+rtl/ers_credit_fifo.sv
+tb/ers_epoch_reset_unit.sv
+-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
+-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
+tb/ers_epoch_reset_tb.sv
diff -ruN a/tb/ers_epoch_reset_tb.sv b/tb/ers_epoch_reset_tb.sv
--- a/tb/ers_epoch_reset_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/ers_epoch_reset_tb.sv	2026-12-22 20:17:50.397796661 +0000
@@ -0,0 +1,303 @@
+// Epoch reset phase test
+
+module ers_epoch_reset_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam realtime CORE_HIGH = 0.444;
+  localparam realtime CORE_LOW = 0.445;
+  localparam realtime CORE_PERIOD = CORE_HIGH + CORE_LOW;
+  localparam realtime FAB_PERIOD = 1.0;
+  localparam realtime FAB_START = 0.137;
+  localparam realtime FAB_FIRST_EDGE = FAB_START + FAB_PERIOD / 2;
+  localparam realtime DRIVE_DELAY = 0.1;
+  localparam int FAB_PERIOD_PS = 1000;
+  localparam int PHASE_STEP_PS = 111;
+  localparam int WRITE_PHASE_PS = 300;
+  localparam int LEADS = 1000;
+  localparam int RESET_CYCLES = 10;
+  localparam int SETTLE_CYCLES = 8;
+  localparam int PIN_FAB_CYCLES = 12;
+  localparam int STUCK_CYCLES = 200;
+  localparam int SHOWN_FAILURES = 10;
+
+  logic clk_core = 1'b0;
+  logic clk_fab = 1'b0;
+  logic rst_core_n = 1'b0;
+  logic rst_fab_n = 1'b0;
+  logic rst_cfg_n = 1'b0;
+
+  logic write_enable = 1'b0;
+  logic write_epoch = 1'b0;
+  logic almost_full;
+  logic next_epoch_core;
+
+  logic cr_grant_valid;
+  logic [4:0] cr_grant_src;
+  logic [2:0] cr_grant_cls;
+  logic [9:0] cr_grant_count;
+  logic cr_drop_valid;
+  logic [4:0] cr_drop_src;
+  logic [2:0] cr_drop_cls;
+  logic [9:0] cr_drop_count;
+  logic cr_resync;
+  logic cr_epoch;
+
+  // Resync entries only, as the engine writes them after a reset
+  ers_epoch_reset_unit dut (
+    .clk_core(clk_core),
+    .clk_fab(clk_fab),
+    .rst_core_n(rst_core_n),
+    .rst_fab_n(rst_fab_n),
+    .rst_cfg_n(rst_cfg_n),
+    .scan_mode(1'b0),
+    .write_enable(write_enable),
+    .write_grant_valid(1'b0),
+    .write_grant_src(5'd0),
+    .write_grant_cls(3'd0),
+    .write_grant_count(10'd0),
+    .write_drop_valid(1'b0),
+    .write_drop_src(5'd0),
+    .write_drop_cls(3'd0),
+    .write_drop_count(10'd0),
+    .write_resync(1'b1),
+    .write_epoch(write_epoch),
+    .almost_full(almost_full),
+    .next_epoch_core(next_epoch_core),
+    .cr_grant_valid(cr_grant_valid),
+    .cr_grant_src(cr_grant_src),
+    .cr_grant_cls(cr_grant_cls),
+    .cr_grant_count(cr_grant_count),
+    .cr_drop_valid(cr_drop_valid),
+    .cr_drop_src(cr_drop_src),
+    .cr_drop_cls(cr_drop_cls),
+    .cr_drop_count(cr_drop_count),
+    .cr_resync(cr_resync),
+    .cr_epoch(cr_epoch)
+  );
+
+  // Clocks, with clk_fab drifting against clk_core
+  always begin
+    #CORE_LOW clk_core = 1'b1;
+    #CORE_HIGH clk_core = 1'b0;
+  end
+
+  initial begin
+    #FAB_START;
+    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
+  end
+
+  // Test state
+  int last_pin_epoch = -1;
+  bit awaiting = 1'b0;
+  logic written_epoch;
+  realtime shown_at = 0.0;
+  int errors = 0;
+  int shown_failures = 0;
+  int trials = 0;
+  int failed_trials = 0;
+  int shown_resyncs = 0;
+  int discarded_resyncs = 0;
+  int stray_epochs = 0;
+  string trial_name = "restart";
+
+  function automatic void fail(string text);
+    errors++;
+    if (shown_failures < SHOWN_FAILURES) $display("  %s: %s", trial_name, text);
+    shown_failures++;
+  endfunction
+
+  // Credit pins, sampled between edges
+  always @(negedge clk_fab) begin
+    if (rst_fab_n === 1'b1 && $isunknown({cr_resync, cr_epoch})) fail("cr_resync or cr_epoch unknown");
+    if (cr_resync === 1'b1) begin
+      if (!awaiting) begin
+        fail($sformatf("resync with epoch %b that was not written, or shown twice", cr_epoch));
+      end else if (cr_epoch !== written_epoch) begin
+        fail($sformatf("resync shows epoch %b, written with %b", cr_epoch, written_epoch));
+      end
+      if (last_pin_epoch >= 0 && cr_epoch === 1'(last_pin_epoch)) begin
+        fail($sformatf("two resyncs in a row with epoch %b", cr_epoch));
+      end
+      last_pin_epoch = int'(cr_epoch);
+      awaiting = 1'b0;
+      shown_resyncs++;
+      shown_at = $realtime - FAB_PERIOD / 2;
+    end else if (cr_epoch === 1'b1) begin
+      if (rst_fab_n === 1'b0) begin
+        stray_epochs++;
+      end else begin
+        fail("cr_epoch 1 without cr_resync outside a fab reset");
+      end
+    end
+  end
+
+  // Phase of a time after the last clk_fab rising edge, in ps
+  function automatic int fab_phase_ps(realtime at);
+    longint ps;
+    ps = longint'((at - FAB_FIRST_EDGE) * 1000.0);
+    return int'(((ps % FAB_PERIOD_PS) + FAB_PERIOD_PS) % FAB_PERIOD_PS);
+  endfunction
+
+  // Write a resync entry with the epoch that the FIFO offers, at a core edge that follows a
+  // clk_fab edge by WRITE_PHASE_PS to WRITE_PHASE_PS + 110 ps, and return the time of that edge
+  task automatic write_resync(output realtime written_at);
+    int cycles;
+    int phase;
+    cycles = 0;
+    do begin
+      @(posedge clk_core);
+      phase = fab_phase_ps($realtime + CORE_PERIOD);
+      cycles++;
+    end while ((almost_full !== 1'b0 || phase < WRITE_PHASE_PS || phase >= WRITE_PHASE_PS + PHASE_STEP_PS)
+               && cycles < STUCK_CYCLES);
+    if (cycles >= STUCK_CYCLES) fail($sformatf("FIFO shows no room, almost_full %b", almost_full));
+
+    // The FIFO must offer the complement of the last resync at the pins, or 0 after a restart
+    if (next_epoch_core !== ((last_pin_epoch < 0) ? 1'b0 : ~1'(last_pin_epoch))) begin
+      fail($sformatf("next epoch %b where the pins last showed %s", next_epoch_core,
+                     (last_pin_epoch < 0) ? "no resync since the restart" : $sformatf("epoch %0d", last_pin_epoch)));
+    end
+    #DRIVE_DELAY;
+    write_enable = 1'b1;
+    write_epoch = next_epoch_core;
+    @(posedge clk_core);
+    written_at = $realtime;
+    written_epoch = write_epoch;
+    awaiting = 1'b1;
+    #DRIVE_DELAY;
+    write_enable = 1'b0;
+  endtask
+
+  // Wait until the written resync has shown at the pins, and for the FIFO's copy of its epoch
+  task automatic wait_shown(string what);
+    int cycles;
+    cycles = 0;
+    while (awaiting && cycles < PIN_FAB_CYCLES) begin
+      @(posedge clk_fab);
+      cycles++;
+    end
+    if (awaiting) begin
+      fail($sformatf("%s resync never reached the pins", what));
+      awaiting = 1'b0;
+    end
+    repeat (SETTLE_CYCLES) @(posedge clk_core);
+  endtask
+
+  // Assert all three resets together and start over at epoch 0
+  task automatic restart();
+    rst_core_n = 1'b0;
+    rst_fab_n = 1'b0;
+    rst_cfg_n = 1'b0;
+    repeat (2 * RESET_CYCLES) @(posedge clk_core);
+    #(CORE_PERIOD * 0.4);
+    rst_cfg_n = 1'b1;
+    rst_core_n = 1'b1;
+    rst_fab_n = 1'b1;
+    repeat (RESET_CYCLES) @(posedge clk_fab);
+    last_pin_epoch = -1;
+    awaiting = 1'b0;
+  endtask
+
+  // Find the clk_fab edge, counted from the first after the write, at which an undisturbed
+  // resync loads the pins
+  int head_edge;
+
+  task automatic calibrate();
+    realtime written_at;
+    realtime first_edge;
+    trial_name = "calibration";
+    write_resync(written_at);
+    wait_shown("calibration");
+    first_edge = written_at + (FAB_PERIOD_PS - fab_phase_ps(written_at)) / 1000.0;
+    head_edge = int'((shown_at - first_edge) / FAB_PERIOD) + 1;
+    $display("an undisturbed resync loads the pins at the clk_fab edge %0d after its write", head_edge);
+  endtask
+
+  // Drop rst_fab_n a given lead before the edge at which the resync at the FIFO head loads the pins
+  task automatic run_trial(int lead_ps, bit head_epoch);
+    realtime written_at;
+    realtime head_at;
+    int errors_before;
+    errors_before = errors;
+    trials++;
+
+    // Bring the epoch that the FIFO offers to the one wanted at the head
+    trial_name = $sformatf("epoch %b, fab reset %0d ps before the head edge", head_epoch, lead_ps);
+    if (last_pin_epoch >= 0 && ~1'(last_pin_epoch) !== head_epoch || last_pin_epoch < 0 && head_epoch) begin
+      write_resync(written_at);
+      wait_shown("preceding");
+    end
+
+    write_resync(written_at);
+    head_at = written_at + (FAB_PERIOD_PS - fab_phase_ps(written_at)) / 1000.0 + (head_edge - 1) * FAB_PERIOD;
+    #(head_at - $realtime - lead_ps / 1000.0);
+    rst_fab_n = 1'b0;
+
+    // Hold the reset, then release it between edges
+    repeat (RESET_CYCLES) @(posedge clk_fab);
+    #(FAB_PERIOD * 0.4);
+    rst_fab_n = 1'b1;
+    repeat (2) @(posedge clk_fab);
+    if (awaiting) begin
+      discarded_resyncs++;
+      awaiting = 1'b0;
+    end
+
+    // The engine opens a new epoch with the resync that follows
+    repeat (SETTLE_CYCLES) @(posedge clk_core);
+    write_resync(written_at);
+    wait_shown("following");
+
+    if (errors != errors_before) begin
+      failed_trials++;
+      restart();
+    end
+  endtask
+
+  initial begin
+    string sdf_file;
+    int step_ps;
+    int failed;
+    string failed_leads;
+    if ($value$plusargs("sdf=%s", sdf_file)) begin
+      $sdf_annotate(sdf_file, dut);
+      $display("timing from %s", sdf_file);
+    end
+    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 1;
+    $display("fab reset leads from %0d to %0d ps in steps of %0d ps, resync epochs 0 and 1", step_ps, LEADS, step_ps);
+
+    restart();
+    calibrate();
+
+    // Sweep the lead over a clk_fab period with either epoch at the head
+    failed_leads = "";
+    for (int lead = step_ps; lead <= LEADS; lead += step_ps) begin
+      failed = failed_trials;
+      run_trial(lead, 1'b1);
+      run_trial(lead, 1'b0);
+      if (failed_trials != failed) failed_leads = {failed_leads, $sformatf(" %0d", lead)};
+      if (lead % 100 < step_ps) begin
+        $display("leads up to %0d ps: %0d trials, %0d failed", lead, trials, failed_trials);
+      end
+    end
+    if (failed_leads != "") $display("failed at leads (ps):%s", failed_leads);
+
+    $display("%0d trials: %0d failed; %0d resyncs shown, %0d discarded by the reset, %0d edges with cr_epoch 1 without cr_resync in a fab reset",
+             trials, failed_trials, shown_resyncs, discarded_resyncs, stray_epochs);
+    if (failed_trials == 0 && errors == 0) begin
+      $display("EPOCH RESET PASS");
+    end else begin
+      $error("EPOCH RESET FAIL");
+    end
+    $finish;
+  end
+
+  // Stop a run that hangs
+  initial begin
+    #5ms;
+    $error("EPOCH RESET FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/ers_epoch_reset_unit.sdc b/tb/ers_epoch_reset_unit.sdc
--- a/tb/ers_epoch_reset_unit.sdc	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/ers_epoch_reset_unit.sdc	2026-12-22 20:17:50.398039526 +0000
@@ -0,0 +1,47 @@
+# Credit FIFO unit of the epoch reset test
+
+# Times in ps
+set core_period 888.9
+set fab_period 1000.0
+
+# Clocks
+create_clock -name clk_core -period $core_period [get_ports clk_core]
+create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
+
+# Engine side and credit pins, with the budgets that the block leaves them
+set_input_delay 300 -clock clk_core [get_ports write_*]
+set_output_delay 450 -clock clk_core [get_ports {almost_full next_epoch_core}]
+set_output_delay 450 -clock clk_fab [get_ports cr_*]
+set_case_analysis 0 [get_ports scan_mode]
+
+# Resets and crossings, bounded as in the block's functional constraints
+set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
+set_false_path -hold -from [get_ports rst_core_n]
+set_max_delay $fab_period -ignore_clock_latency -from [get_ports rst_fab_n]
+set_false_path -hold -from [get_ports rst_fab_n]
+set_max_delay $fab_period -ignore_clock_latency -from [get_ports rst_cfg_n]
+set_false_path -hold -from [get_ports rst_cfg_n]
+
+set write_pointer_sync [get_cells {u_credit_fifo.u_write_pointer_sync.first_stage*}]
+set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $write_pointer_sync
+set_false_path -hold -from [get_clocks clk_core] -to $write_pointer_sync
+
+set fifo_storage [get_cells {u_credit_fifo.storage*}]
+set_max_delay $fab_period -ignore_clock_latency -from $fifo_storage -to [get_clocks clk_fab]
+set_false_path -hold -from $fifo_storage -to [get_clocks clk_fab]
+
+set core_reset_sync [get_cells {u_core_reset_to_fab.first_stage*}]
+set_max_delay $fab_period -ignore_clock_latency -from [get_clocks clk_core] -to $core_reset_sync
+set_false_path -hold -from [get_clocks clk_core] -to $core_reset_sync
+
+set read_pointer_sync [get_cells {u_credit_fifo.u_read_pointer_sync.first_stage*}]
+set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to $read_pointer_sync
+set_false_path -hold -from [get_clocks clk_fab] -to $read_pointer_sync
+
+set fab_reset_sync [get_cells {u_fab_reset_to_core.first_stage*}]
+set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to $fab_reset_sync
+set_false_path -hold -from [get_clocks clk_fab] -to $fab_reset_sync
+
+set next_epoch_sync [get_cells {u_credit_fifo.u_next_epoch_sync.first_stage*}]
+set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to $next_epoch_sync
+set_false_path -hold -from [get_clocks clk_fab] -to $next_epoch_sync
diff -ruN a/tb/ers_epoch_reset_unit.sv b/tb/ers_epoch_reset_unit.sv
--- a/tb/ers_epoch_reset_unit.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/ers_epoch_reset_unit.sv	2026-12-22 20:17:50.398153971 +0000
@@ -0,0 +1,125 @@
+// Credit FIFO with the resets of its epoch
+
+module ers_epoch_reset_unit (
+  input  logic clk_core,
+  input  logic clk_fab,
+  input  logic rst_core_n,
+  input  logic rst_fab_n,
+  input  logic rst_cfg_n,
+  input  logic scan_mode,
+
+  // Credit engine side
+  input  logic write_enable,
+  input  logic write_grant_valid,
+  input  logic [4:0] write_grant_src,
+  input  logic [2:0] write_grant_cls,
+  input  logic [9:0] write_grant_count,
+  input  logic write_drop_valid,
+  input  logic [4:0] write_drop_src,
+  input  logic [2:0] write_drop_cls,
+  input  logic [9:0] write_drop_count,
+  input  logic write_resync,
+  input  logic write_epoch,
+  output logic almost_full,
+  output logic next_epoch_core,
+
+  // Credit pins
+  output logic cr_grant_valid,
+  output logic [4:0] cr_grant_src,
+  output logic [2:0] cr_grant_cls,
+  output logic [9:0] cr_grant_count,
+  output logic cr_drop_valid,
+  output logic [4:0] cr_drop_src,
+  output logic [2:0] cr_drop_cls,
+  output logic [9:0] cr_drop_count,
+  output logic cr_resync,
+  output logic cr_epoch
+);
+
+  logic core_reset;
+  logic fab_reset;
+  logic core_reset_retimed;
+  logic fab_reset_retimed;
+  logic fab_reset_core;
+  logic core_reset_fab;
+  logic cfg_reset_fab;
+  logic fab_restart;
+
+  // Domain resets, wired as in the top level
+  ers_reset_sync u_core_reset_sync (
+    .clk(clk_core),
+    .async_reset_n(rst_core_n),
+    .scan_mode(scan_mode),
+    .reset(core_reset),
+    .retimed_reset(core_reset_retimed)
+  );
+
+  ers_reset_sync u_fab_reset_sync (
+    .clk(clk_fab),
+    .async_reset_n(rst_fab_n),
+    .scan_mode(scan_mode),
+    .reset(fab_reset),
+    .retimed_reset(fab_reset_retimed)
+  );
+
+  ers_sync u_fab_reset_to_core (
+    .clk(clk_core),
+    .reset(1'b0),
+    .async_in(fab_reset),
+    .sync_out(fab_reset_core)
+  );
+
+  ers_sync u_core_reset_to_fab (
+    .clk(clk_fab),
+    .reset(1'b0),
+    .async_in(core_reset),
+    .sync_out(core_reset_fab)
+  );
+
+  // Take the cfg reset from its pin
+  // The unit has no cfg clock. The cfg domain's own synchronizer only delays the release, which
+  // the fab side sees two edges later in any case.
+  ers_sync u_cfg_reset_to_fab (
+    .clk(clk_fab),
+    .reset(1'b0),
+    .async_in(~rst_cfg_n),
+    .sync_out(cfg_reset_fab)
+  );
+
+  assign fab_restart = fab_reset_retimed & core_reset_fab & cfg_reset_fab;
+
+  ers_credit_fifo u_credit_fifo (
+    .core_clk(clk_core),
+    .core_reset_retimed(core_reset_retimed),
+    .fab_reset_core(fab_reset_core),
+    .write_enable(write_enable),
+    .write_grant_valid(write_grant_valid),
+    .write_grant_src(write_grant_src),
+    .write_grant_cls(write_grant_cls),
+    .write_grant_count(write_grant_count),
+    .write_drop_valid(write_drop_valid),
+    .write_drop_src(write_drop_src),
+    .write_drop_cls(write_drop_cls),
+    .write_drop_count(write_drop_count),
+    .write_resync(write_resync),
+    .write_epoch(write_epoch),
+    .almost_full(almost_full),
+    .next_epoch_core(next_epoch_core),
+    .fab_clk(clk_fab),
+    .fab_reset(fab_reset),
+    .fab_reset_retimed(fab_reset_retimed),
+    .core_reset_fab(core_reset_fab),
+    .fab_restart(fab_restart),
+    .cr_grant_valid(cr_grant_valid),
+    .cr_grant_src(cr_grant_src),
+    .cr_grant_cls(cr_grant_cls),
+    .cr_grant_count(cr_grant_count),
+    .cr_drop_valid(cr_drop_valid),
+    .cr_drop_src(cr_drop_src),
+    .cr_drop_cls(cr_drop_cls),
+    .cr_drop_count(cr_drop_count),
+    .cr_resync(cr_resync),
+    .cr_epoch(cr_epoch)
+  );
+
+endmodule
diff -ruN a/tb/ers_tb.sv b/tb/ers_tb.sv
--- a/tb/ers_tb.sv	2026-12-22 20:17:50.386407144 +0000
+++ b/tb/ers_tb.sv	2026-12-22 20:17:50.407730729 +0000
@@ -2197,6 +2197,7 @@
         write_register(ADDR_RESERVE, 256);
       end
       "room": set_lossless(CLASSES - 1, 2);
+      "quanta": for (int c = 0; c < CLASSES; c++) write_register(class_address(c, INIT_GRANT), 256);
       default: ;
     endcase
     write_register(ADDR_FLIGHT_TIME, test_name == "resets" ? 600 : 200);
@@ -3786,6 +3787,306 @@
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
@@ -3838,6 +4139,9 @@
         "reorder": test_reorder();
         "resets": test_resets();
         "room": test_room();
+        "gap": test_gap();
+        "shift": test_shift();
+        "quanta": test_quanta();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
