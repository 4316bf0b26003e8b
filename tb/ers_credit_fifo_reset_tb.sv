// Credit FIFO reset phase test

module ers_credit_fifo_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HIGH = 0.444;
  localparam realtime CORE_LOW = 0.445;
  localparam realtime CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam realtime FAB_PERIOD = 1.0;
  localparam realtime FAB_START = 0.137;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int CORE_LEADS = 888;
  localparam int FAB_LEADS = 999;
  localparam int ENTRY_BITS = 38;
  localparam int RESET_CYCLES = 10;
  localparam int RESUME_CYCLES = 4;
  localparam int QUIET_FAB_CYCLES = 4;
  localparam int PIN_FAB_CYCLES = 6;
  localparam int POST_WRITES = 12;
  localparam int STUCK_CYCLES = 200;
  localparam int DRAIN_FAB_CYCLES = 40;
  localparam int EXTRA_FAB_CYCLES = 16;
  localparam int SHOWN_FAILURES = 5;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  logic write_enable = 1'b0;
  logic write_grant_valid = 1'b0;
  logic [4:0] write_grant_src = '0;
  logic [2:0] write_grant_cls = '0;
  logic [9:0] write_grant_count = '0;
  logic write_drop_valid = 1'b0;
  logic [4:0] write_drop_src = '0;
  logic [2:0] write_drop_cls = '0;
  logic [9:0] write_drop_count = '0;
  logic almost_full;

  logic cr_grant_valid;
  logic [4:0] cr_grant_src;
  logic [2:0] cr_grant_cls;
  logic [9:0] cr_grant_count;
  logic cr_drop_valid;
  logic [4:0] cr_drop_src;
  logic [2:0] cr_drop_cls;
  logic [9:0] cr_drop_count;
  logic cr_resync;
  logic cr_epoch;

  ers_credit_fifo_unit dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .scan_mode(1'b0),
    .write_enable(write_enable),
    .write_grant_valid(write_grant_valid),
    .write_grant_src(write_grant_src),
    .write_grant_cls(write_grant_cls),
    .write_grant_count(write_grant_count),
    .write_drop_valid(write_drop_valid),
    .write_drop_src(write_drop_src),
    .write_drop_cls(write_drop_cls),
    .write_drop_count(write_drop_count),
    .write_resync(1'b0),
    .write_epoch(1'b0),
    .almost_full(almost_full),
    .cr_grant_valid(cr_grant_valid),
    .cr_grant_src(cr_grant_src),
    .cr_grant_cls(cr_grant_cls),
    .cr_grant_count(cr_grant_count),
    .cr_drop_valid(cr_drop_valid),
    .cr_drop_src(cr_drop_src),
    .cr_drop_cls(cr_drop_cls),
    .cr_drop_count(cr_drop_count),
    .cr_resync(cr_resync),
    .cr_epoch(cr_epoch)
  );

  // Clocks, with clk_fab drifting against clk_core
  always begin
    #CORE_LOW clk_core = 1'b1;
    #CORE_HIGH clk_core = 1'b0;
  end

  initial begin
    #FAB_START;
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  // Test state
  bit engine_on = 1'b0;
  bit counting = 1'b0;
  bit judging = 1'b0;
  realtime quiet_from = 0.0;
  int next_id = 1;
  int written = 0;
  int expected_ids [$];
  realtime expected_times [$];
  int matched_entries = 0;
  int extra_entries = 0;
  int wrong_entries = 0;
  int late_entries = 0;
  int failed_trials = 0;
  int shown_failures = 0;
  int trials = 0;
  string trial_name;

  // Entry fields of an id, spread over both lanes so that a torn entry shows
  function automatic logic [ENTRY_BITS-1:0] entry_of(int id);
    logic [9:0] word;
    word = 10'(id);
    return {1'b1, word[4:0], word[7:5], word,
            word[0] ? {1'b1, ~word[4:0], word[2:0], word[4:0], ~word[9:5]} : 19'd0};
  endfunction

  // Credit engine: at most one entry every second core cycle, while the FIFO shows room
  always @(posedge clk_core) begin
    bit write_next;
    logic [ENTRY_BITS-1:0] entry;
    if (write_enable && counting) begin
      expected_ids.push_back(next_id);
      expected_times.push_back($realtime);
      written++;
    end
    if (write_enable) next_id = (next_id == 1023) ? 1 : next_id + 1;
    write_next = engine_on && rst_core_n && !write_enable && !almost_full;
    entry = entry_of(next_id);
    #DRIVE_DELAY;
    write_enable = write_next;
    {write_grant_valid, write_grant_src, write_grant_cls, write_grant_count,
     write_drop_valid, write_drop_src, write_drop_cls, write_drop_count} = entry;
  end

  // Credit pins, sampled between edges
  always @(negedge clk_fab) begin
    realtime loaded;
    logic [ENTRY_BITS-1:0] seen;
    logic [ENTRY_BITS-1:0] want;
    loaded = $realtime - FAB_PERIOD / 2;
    seen = {cr_grant_valid, cr_grant_src, cr_grant_cls, cr_grant_count,
            cr_drop_valid, cr_drop_src, cr_drop_cls, cr_drop_count};
    if (judging && loaded > quiet_from - 0.001 && (cr_grant_valid || cr_drop_valid || cr_resync)) begin
      if (expected_ids.size() == 0) begin
        extra_entries++;
        note_failure($sformatf("entry %h at the pins that was never written after the reset", seen));
      end else begin
        want = entry_of(expected_ids[0]);
        if (seen !== want) begin
          wrong_entries++;
          note_failure($sformatf("entry %h at the pins where %0d (%h) was due", seen, expected_ids[0], want));
        end else if (loaded - expected_times[0] > PIN_FAB_CYCLES * FAB_PERIOD + 0.001) begin
          late_entries++;
          note_failure($sformatf("entry %0d at the pins %.3f ns after its write", expected_ids[0],
                                 loaded - expected_times[0]));
        end else begin
          matched_entries++;
        end
        void'(expected_ids.pop_front());
        void'(expected_times.pop_front());
      end
    end
  end

  // Print the first failures of a run in full
  function automatic void note_failure(string text);
    if (shown_failures < SHOWN_FAILURES) begin
      $display("  %s: %s", trial_name, text);
    end
    shown_failures++;
  endfunction

  // Reset both domains together and start empty
  task automatic restart();
    engine_on = 1'b0;
    judging = 1'b0;
    @(posedge clk_core);
    #(CORE_PERIOD * 0.3);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (2 * RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD * 0.4);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_fab);
    wait_for_room();
    repeat (RESET_CYCLES) @(posedge clk_fab);
    expected_ids.delete();
    expected_times.delete();
  endtask

  // Wait until the FIFO shows room, or give up
  task automatic wait_for_room();
    int cycles;
    cycles = 0;
    while (almost_full !== 1'b0 && cycles < STUCK_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end
  endtask

  // Assert one reset a given lead before an edge of its own clock, with entries in flight
  task automatic run_trial(bit core, int lead_ps);
    realtime fall;
    int errors_before;
    int cycles;
    errors_before = extra_entries + wrong_entries + late_entries;
    trial_name = $sformatf("%s reset %0d ps before a %s edge", core ? "core" : "fab", lead_ps,
                           core ? "clk_core write" : "clk_fab");
    trials++;

    // Run traffic, then drop the pin the lead ahead of the chosen edge
    // The engine writes every second core edge while there is room, so the edge two after a
    // write carries the next one.
    engine_on = 1'b1;
    repeat (8) @(posedge clk_core);
    if (core) begin
      do @(posedge clk_core); while (write_enable !== 1'b1);
      #(2 * CORE_PERIOD - lead_ps / 1000.0);
      fall = $realtime;
      rst_core_n = 1'b0;
      quiet_from = fall + QUIET_FAB_CYCLES * FAB_PERIOD;
    end else begin
      @(posedge clk_fab);
      #(FAB_PERIOD - lead_ps / 1000.0);
      fall = $realtime;
      rst_fab_n = 1'b0;
      quiet_from = fall + lead_ps / 1000.0 + FAB_PERIOD;
    end
    judging = 1'b1;

    // Hold the reset, then release it between edges
    if (core) begin
      repeat (RESET_CYCLES) @(posedge clk_core);
      #(CORE_PERIOD * 0.4);
      rst_core_n = 1'b1;
    end else begin
      repeat (RESET_CYCLES) @(posedge clk_fab);
      #(FAB_PERIOD * 0.4);
      rst_fab_n = 1'b1;
    end

    // Write a counted run of entries once the FIFO shows room again
    engine_on = 1'b0;
    repeat (RESUME_CYCLES) @(posedge clk_core);
    wait_for_room();
    written = 0;
    counting = 1'b1;
    engine_on = 1'b1;
    cycles = 0;
    while (written < POST_WRITES && cycles < STUCK_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end
    engine_on = 1'b0;
    @(posedge clk_core);
    @(posedge clk_core);
    counting = 1'b0;
    if (written < POST_WRITES) begin
      note_failure($sformatf("credits stopped: %0d of %0d entries written in %0d cycles, almost_full %b", written,
                             POST_WRITES, STUCK_CYCLES, almost_full));
      wrong_entries++;
    end

    // Every counted entry must reach the pins, and nothing after them
    cycles = 0;
    while (expected_ids.size() > 0 && cycles < DRAIN_FAB_CYCLES) begin
      @(posedge clk_fab);
      cycles++;
    end
    if (expected_ids.size() > 0) begin
      note_failure($sformatf("%0d entries written after the reset never reached the pins, first %0d",
                             expected_ids.size(), expected_ids[0]));
      wrong_entries++;
    end
    repeat (EXTRA_FAB_CYCLES) @(posedge clk_fab);
    judging = 1'b0;

    if (extra_entries + wrong_entries + late_entries != errors_before) begin
      failed_trials++;
      restart();
    end
    expected_ids.delete();
    expected_times.delete();
  endtask

  // Sweep the lead of one reset over a period of its clock
  task automatic sweep(bit core, int leads, int step_ps);
    int failed_before;
    int group_start;
    int failed;
    string failed_leads;
    failed_before = failed_trials;
    group_start = step_ps;
    failed_leads = "";
    for (int lead = step_ps; lead <= leads; lead += step_ps) begin
      failed = failed_trials;
      run_trial(core, lead);
      if (failed_trials != failed) failed_leads = {failed_leads, $sformatf(" %0d", lead)};
      if (lead + step_ps > leads || lead - group_start + step_ps >= 100) begin
        $display("%s reset, leads %0d to %0d ps: %0d failed trials so far", core ? "core" : "fab", group_start, lead,
                 failed_trials - failed_before);
        group_start = lead + step_ps;
      end
    end
    if (failed_leads != "") $display("%s reset failed at leads (ps):%s", core ? "core" : "fab", failed_leads);
  endtask

  initial begin
    string sdf_file;
    int step_ps;
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      $display("timing from %s", sdf_file);
    end
    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 1;
    $display("reset leads from %0d ps in steps of %0d ps", step_ps, step_ps);

    restart();
    sweep(1'b1, CORE_LEADS, step_ps);
    sweep(1'b0, FAB_LEADS, step_ps);

    $display("%0d trials: %0d failed; %0d entries on time, %0d extra, %0d wrong or missing, %0d late", trials,
             failed_trials, matched_entries, extra_entries, wrong_entries, late_entries);
    if (failed_trials == 0) begin
      $display("FIFO RESET PASS");
    end else begin
      $error("FIFO RESET FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $error("FIFO RESET FAIL: watchdog");
    $finish;
  end

endmodule
