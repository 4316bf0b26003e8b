// Tunja-ERS top-level testbench

module ers_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ers_tb_pkg::*;

  // Bounds of the interface specification
  localparam int READY_LOW_EDGES = 258;
  localparam int READY_BY_EDGE = 266;
  localparam int CR_QUIET_FAB_CYCLES = 4;
  localparam int AXI_LOW_EDGES = 2;
  localparam int AXI_BY_EDGE = 5;
  localparam int AXI_RESPONSE_CYCLES = 4;
  localparam int AXI_IDLE_CYCLES = 2;
  localparam int GRANT_CORE_CYCLES = 8;
  localparam int DROP_CORE_CYCLES = 10;
  localparam int FIFO_FAB_CYCLES = 6;
  localparam int INIT_DONE_CYCLES = 2048;
  localparam int UNITS_AHEAD = 4;
  localparam int RELEASE_READ_CYCLES = 6;
  localparam int COUNTER_LAG = 8;
  localparam int LOSSY_FLOOR = 144;

  localparam int QUIET_LIMIT = 30000;
  localparam int MAX_PACKETS = 16384;
  localparam int PROGRAM_WORDS = 4096;
  localparam int EXPECT_WORDS = 16384;

  // Packet states
  localparam int WAITING = 0;
  localparam int SENDING = 1;
  localparam int ACCEPTED = 2;
  localparam int EMITTED = 3;
  localparam int DISCARDED = 4;
  localparam int LOST = 5;

  // Expected fates
  localparam int MUST_PASS = 0;
  localparam int MAY_DROP = 1;
  localparam int MUST_DROP = 2;

  // Program operations
  localparam int OP_END = 8'h00;
  localparam int OP_PACKET = 8'h01;
  localparam int OP_IDLE = 8'h02;
  localparam int OP_WRITE = 8'h03;
  localparam int OP_TX = 8'h04;
  localparam int OP_WAIT_SENT = 8'h05;
  localparam int OP_WAIT = 8'h06;
  localparam int OP_DRAIN = 8'h07;
  localparam int OP_CHECK = 8'h08;
  localparam int OP_STEP = 8'h09;
  localparam int OP_HELD = 8'h0a;
  localparam int OP_SKIPPED_AT = 8'h0b;
  localparam int OP_MEASURE = 8'h0c;
  localparam int OP_BUBBLES = 8'h0d;
  localparam int OP_OUT = 8'h0e;
  localparam int OP_STALLED = 8'h0f;
  localparam int OP_AFTER = 8'h10;

  // Design ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_fab = 1'b0;
  logic scan_clk = 1'b0;
  bit clocks_held = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_fab_n = 1'b0;

  logic [255:0] rx_data = '0;
  logic rx_sop = 1'b0;
  logic rx_eop = 1'b0;
  logic [4:0] rx_empty = '0;
  logic [4:0] rx_src = '0;
  logic [2:0] rx_cls = '0;
  logic [7:0] rx_seq = '0;
  logic [13:0] rx_len = '0;
  logic rx_epoch = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_ready;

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

  logic [255:0] tx_data;
  logic tx_sop;
  logic tx_eop;
  logic [4:0] tx_empty;
  logic [4:0] tx_src;
  logic [2:0] tx_cls;
  logic [13:0] tx_len;
  logic tx_valid;
  logic tx_ready = 1'b0;

  logic [527:0] pt_in_data = '0;
  logic [527:0] pt_out_data;

  logic [11:0] cfg_awaddr = '0;
  logic cfg_awvalid = 1'b0;
  logic cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_wvalid = 1'b0;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic cfg_arvalid = 1'b0;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready = 1'b0;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  ers dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .clk_fab(clk_fab),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_fab_n(rst_fab_n),
    .rx_data(rx_data),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_empty(rx_empty),
    .rx_src(rx_src),
    .rx_cls(rx_cls),
    .rx_seq(rx_seq),
    .rx_len(rx_len),
    .rx_epoch(rx_epoch),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .cr_grant_valid(cr_grant_valid),
    .cr_grant_src(cr_grant_src),
    .cr_grant_cls(cr_grant_cls),
    .cr_grant_count(cr_grant_count),
    .cr_drop_valid(cr_drop_valid),
    .cr_drop_src(cr_drop_src),
    .cr_drop_cls(cr_drop_cls),
    .cr_drop_count(cr_drop_count),
    .cr_resync(cr_resync),
    .cr_epoch(cr_epoch),
    .tx_data(tx_data),
    .tx_sop(tx_sop),
    .tx_eop(tx_eop),
    .tx_empty(tx_empty),
    .tx_src(tx_src),
    .tx_cls(tx_cls),
    .tx_len(tx_len),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .pt_in_data(pt_in_data),
    .pt_out_data(pt_out_data),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  int seed = 1;
  int max_errors = 1;
  real core_period = 0.8889;
  real fab_period = 1.0;
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;
  int error_count = 0;

  // Time
  longint core_cycle = 0;
  longint fab_cycle = 0;
  longint cfg_cycle = 0;

  // Reset state, edges counted after a pin falls and after it rises (edge 1 is the first with the pin high)
  int core_edges_low = 0;
  int core_edges_high = 0;
  int fab_edges_low = 0;
  int fab_edges_high = 0;
  int cfg_edges_low = 0;
  int cfg_edges_high = 0;
  bit core_settled = 1'b0;
  bit fab_settled = 1'b0;
  bit cfg_settled = 1'b0;
  int core_resets = 0;
  int fab_resets = 0;
  int cfg_resets = 0;

  // Configuration model
  logic [31:0] model_reserve;
  logic [31:0] model_gap_timeout;
  logic [31:0] model_flight_time;
  logic [31:0] model_class [CLASSES][5];

  // AXI4-Lite master and monitor
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  int axi_delay_percent = 0;
  int axi_skew_percent = 0;
  bit monitor_aw_taken = 1'b0;
  bit monitor_w_taken = 1'b0;
  int monitor_write_age = 0;
  int monitor_write_idle = 0;
  bit monitor_ar_taken = 1'b0;
  int monitor_read_age = 0;
  int monitor_read_idle = 0;
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [1:0] previous_rresp = '0;
  logic [31:0] previous_rdata = '0;
  int axi_handshakes = 0;
  logic cfg_awready_seen = 1'b0;
  logic cfg_wready_seen = 1'b0;
  logic cfg_arready_seen = 1'b0;
  logic cfg_bvalid_seen = 1'b0;
  logic cfg_rvalid_seen = 1'b0;
  logic [1:0] cfg_bresp_seen = '0;
  logic [1:0] cfg_rresp_seen = '0;
  logic [31:0] cfg_rdata_seen = '0;

  // Packet table
  int packet_count = 0;
  int packet_source [MAX_PACKETS];
  int packet_class [MAX_PACKETS];
  int packet_seq [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  bit packet_epoch [MAX_PACKETS];
  int packet_generation [MAX_PACKETS];
  int packet_state [MAX_PACKETS];
  int packet_fate [MAX_PACKETS];
  int packet_rank [MAX_PACKETS];
  bit packet_late [MAX_PACKETS];
  longint packet_eop_cycle [MAX_PACKETS];
  real packet_sop_time [MAX_PACKETS];
  real packet_release_time [MAX_PACKETS];
  longint packet_sop_low [MAX_PACKETS];
  int packet_units_sent [MAX_PACKETS];
  int packet_out_order [MAX_PACKETS];
  int packets_out = 0;

  // Credits held by the bench as the sources
  int credit_generation = 0;
  bit bench_epoch = 1'b0;
  int balance [VCS];
  int init_left [VCS];
  int init_value [VCS];
  int lossless_pool [VCS];
  real lossless_due [VC_SLOTS][$];
  real lossless_read_bound [VC_SLOTS][$];
  real lossless_grant_time [VC_SLOTS][$];
  bit lossless_bound_behind [VC_SLOTS][$];
  longint units_out = 0;
  real unit_sent_time [UNITS_AHEAD];
  real credit_grant_ns = -1.0;
  real credit_grant_behind_ns = -1.0;
  int credit_grants_paired = 0;
  int lossy_dequeued [VCS];
  int lossy_granted [VCS];
  int drop_pending [VC_SLOTS][$];
  int drop_message_count [VC_SLOTS][$];
  real drop_message_time [VC_SLOTS][$];
  int drop_returned [VCS];
  bit resync_pending = 1'b0;
  bit resync_after_full_reset = 1'b0;
  int resync_count = 0;
  real grant_blackout_end = 0.0;
  bit cr_quiet = 1'b0;
  real cr_quiet_from = 0.0;
  int initial_grants_seen = 0;
  int grant_entries = 0;
  int drop_entries = 0;

  // Resequencer model, class queues and counts since the last core reset
  bit record_valid [VCS];
  int record_expected [VCS];
  int record_slot [VCS][WINDOW + 1];
  int class_queue [CLASS_SLOTS][$];
  bit class_order_check = 1'b1;
  int vc_last_rank [VCS];
  int accepted_count [CLASSES];
  int dropped_count [CLASSES];
  int sent_count [CLASSES];
  int late_count [CLASSES];
  int skipped_count [CLASSES];

  // Source
  int send_queue [$];
  int current_packet = -1;
  int current_beat = 0;
  int rx_idle_left = 0;
  int rx_bubble_percent = 0;
  longint rx_beats_total = 0;
  longint rx_beats_since_reset = 0;
  longint rx_stall_cycles = 0;
  bit lossless_never_waits = 1'b0;
  int lossless_wait = 0;
  longint rx_ready_low_cycles = 0;
  int rx_ready_low_run = 0;
  int rx_ready_longest_run = 0;
  longint rx_beat_history [64];

  // Sink
  int tx_ready_percent = 100;
  bit tx_pause = 1'b0;
  int out_packet = -1;
  int out_beat = 0;
  longint tx_beats_total = 0;
  longint tx_beats_since_reset = 0;
  longint tx_beat_history [64];
  longint last_old_lossless_out = 0;
  longint class_bytes_out [CLASSES];
  int sent_history [CLASSES][64];
  logic previous_tx_valid = 1'b0;
  logic previous_tx_ready = 1'b0;
  logic [255:0] previous_tx_data = '0;
  logic [4:0] previous_tx_empty = '0;
  logic [4:0] previous_tx_src = '0;
  logic [2:0] previous_tx_cls = '0;
  logic [13:0] previous_tx_len = '0;
  logic previous_tx_sop = 1'b0;
  logic previous_tx_eop = 1'b0;

  // Pass-through
  logic [527:0] pt_history [4];
  bit pt_reset_edge [4];
  int pt_pattern = 0;
  int pt_checked = 0;

  // Random traffic
  bit traffic_on = 1'b0;
  int traffic_source_low = 0;
  int traffic_source_high = SOURCES - 1;
  logic [CLASSES-1:0] traffic_classes = '1;
  int traffic_reorder_percent = 0;
  int traffic_queue_depth = 4;
  int traffic_length_mode = 0;
  int traffic_lossless_limit = 1024;
  int traffic_batch_units = 1000;
  int next_seq [VCS];
  bit vc_started [VCS];
  int gap_source = 31;
  int gap_first = 0;

  // Programs of the reference model
  logic [63:0] program_words [PROGRAM_WORDS];
  logic [31:0] expect_words [EXPECT_WORDS];
  int program_ids [$];
  real figure_ingress = 0.0;
  real figure_egress = 0.0;

  // ---------------------------------------------------------------------------------------------
  // Random numbers and reporting

  // Draw from the bench's own generator, so that every simulator sees one stimulus
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL core cycle %0d (%0.3f ns): %s", core_cycle, $realtime, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL test=%s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clocks

  // Generate clk_core and clk_cfg in one process so that their rising edges fall in one time step
  initial begin : core_clock
    longint half;
    void'($value$plusargs("period_ns=%f", core_period));
    half = 0;
    forever begin
      half++;
      #(real'(half) * core_period / 2.0 - $realtime);
      if (half % 2 == 1) begin
        clk_core = 1'b1;
        if (!clocks_held) clk_cfg = ~clk_cfg;
      end else if (!clocks_held) begin
        clk_core = 1'b0;
      end
    end
  end

  // Start clk_fab at an odd phase against clk_core
  initial begin : fab_clock
    #0.3137;
    forever begin
      clk_fab = 1'b1;
      #(fab_period / 2.0);
      if (!clocks_held) clk_fab = 1'b0;
      #(fab_period / 2.0);
    end
  end

  initial begin : shift_clock
    forever #5.0 scan_clk = ~scan_clk;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_fab) fab_cycle <= fab_cycle + 1;
  always @(posedge clk_cfg) cfg_cycle <= cfg_cycle + 1;

  // ---------------------------------------------------------------------------------------------
  // Reset edge counters

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edges_low <= core_edges_low + 1;
      core_edges_high <= 0;
      if (core_edges_low >= 2) core_settled <= 1'b1;
    end else begin
      core_edges_low <= 0;
      core_edges_high <= core_edges_high + 1;
    end
  end

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      fab_edges_low <= fab_edges_low + 1;
      fab_edges_high <= 0;
      if (fab_edges_low >= 2) fab_settled <= 1'b1;
    end else begin
      fab_edges_low <= 0;
      fab_edges_high <= fab_edges_high + 1;
    end
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_edges_low <= cfg_edges_low + 1;
      cfg_edges_high <= 0;
      if (cfg_edges_low >= 2) cfg_settled <= 1'b1;
    end else begin
      cfg_edges_low <= 0;
      cfg_edges_high <= cfg_edges_high + 1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Configuration model

  function automatic void model_defaults();
    model_reserve = 32'd0;
    model_gap_timeout = 32'd4096;
    model_flight_time = 32'd1024;
    for (int c = 0; c < CLASSES; c++) begin
      for (int f = 0; f < 5; f++) model_class[c][f] = field_default(f);
    end
  endfunction

  function automatic bit class_lossless(int cls);
    return model_class[cls][CTRL][0];
  endfunction

  function automatic int class_init_grant(int cls);
    return int'(model_class[cls][INIT_GRANT][9:0]);
  endfunction

  // Classify an address: 0 unmapped, 1 read-write, 2 read-only
  function automatic int address_kind(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDR_ID || word == ADDR_STATUS) return 2;
    if (word == ADDR_RESERVE || word == ADDR_GAP_TIMEOUT || word == ADDR_FLIGHT_TIME) return 1;
    if (word >= 12'h100 && word < 12'(12'h100 + 32 * CLASSES) && word[4:0] <= 5'h10) return 1;
    if (word >= 12'h200 && word < 12'(12'h200 + 32 * CLASSES) && word[4:0] <= 5'h10) return 2;
    if (word == ADDR_RX_BEATS || word == ADDR_TX_BEATS) return 2;
    return 0;
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDR_RESERVE) return 32'h0000_03ff;
    if (word == ADDR_GAP_TIMEOUT || word == ADDR_FLIGHT_TIME) return 32'h0000_ffff;
    return field_mask(int'(word[4:2]));
  endfunction

  function automatic logic [31:0] model_value(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDR_RESERVE) return model_reserve;
    if (word == ADDR_GAP_TIMEOUT) return model_gap_timeout;
    if (word == ADDR_FLIGHT_TIME) return model_flight_time;
    if (word == ADDR_ID) return ID_VALUE;
    return model_class[int'(word[7:5])][int'(word[4:2])];
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [11:0] word;
    logic [31:0] value;
    word = {address[11:2], 2'b00};
    value = model_value(word);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) value[b*8 +: 8] = data[b*8 +: 8];
    end
    value = value & register_mask(word);
    if (word == ADDR_RESERVE) model_reserve = value;
    else if (word == ADDR_GAP_TIMEOUT) model_gap_timeout = value;
    else if (word == ADDR_FLIGHT_TIME) model_flight_time = value;
    else model_class[int'(word[7:5])][int'(word[4:2])] = value;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master

  // Tasks drive the slave just after an edge, because Verilator lets a clocked block see a value that a
  // resumed task writes at that same edge
  task automatic cfg_step();
    @(posedge clk_cfg);
    #0.05;
  endtask

  // Write one register; the model changes at the write edge, and a cfg reset abandons the transfer
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    int resets_at_start;
    int guard;
    #0.05;
    while (write_busy) cfg_step();
    write_busy = 1'b1;
    resets_at_start = cfg_resets;
    address_done = 1'b0;
    data_done = 1'b0;
    response = 2'bxx;
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_awvalid = 1'b1;
    if (chance(axi_skew_percent)) begin
      cfg_step();
      if (cfg_awready_seen) begin
        address_done = 1'b1;
        cfg_awvalid = 1'b0;
      end
    end
    cfg_wvalid = 1'b1;
    guard = 0;
    while (!(address_done && data_done) && cfg_resets == resets_at_start) begin
      cfg_step();
      if (cfg_resets != resets_at_start) break;
      if (cfg_awvalid && cfg_awready_seen && !address_done) begin
        address_done = 1'b1;
        cfg_awvalid = 1'b0;
      end
      if (cfg_wvalid && cfg_wready_seen && !data_done) begin
        data_done = 1'b1;
        cfg_wvalid = 1'b0;
      end
      if (++guard > 300) begin
        fail($sformatf("AXI write to 0x%03h not accepted", address));
        break;
      end
    end
    if (address_done && data_done && cfg_resets == resets_at_start) begin
      if (address_kind(address) == 1) model_write(address, data, strobe);
      cfg_bready = !chance(axi_delay_percent);
      guard = 0;
      forever begin
        cfg_step();
        if (cfg_resets != resets_at_start) break;
        if (cfg_bvalid_seen && cfg_bready) begin
          response = cfg_bresp_seen;
          break;
        end
        cfg_bready = !chance(axi_delay_percent);
        if (++guard > 300) begin
          fail($sformatf("AXI write to 0x%03h got no response", address));
          break;
        end
      end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int resets_at_start;
    int guard;
    bit address_done;
    #0.05;
    while (read_busy) cfg_step();
    read_busy = 1'b1;
    resets_at_start = cfg_resets;
    data = 'x;
    response = 2'bxx;
    address_done = 1'b0;
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    guard = 0;
    while (!address_done) begin
      cfg_step();
      if (cfg_resets != resets_at_start) break;
      if (cfg_arready_seen) begin
        address_done = 1'b1;
        cfg_arvalid = 1'b0;
      end
      if (++guard > 300) begin
        fail($sformatf("AXI read of 0x%03h not accepted", address));
        break;
      end
    end
    if (address_done) begin
      cfg_rready = !chance(axi_delay_percent);
      guard = 0;
      forever begin
        cfg_step();
        if (cfg_resets != resets_at_start) break;
        if (cfg_rvalid_seen && cfg_rready) begin
          data = cfg_rdata_seen;
          response = cfg_rresp_seen;
          break;
        end
        cfg_rready = !chance(axi_delay_percent);
        if (++guard > 300) begin
          fail($sformatf("AXI read of 0x%03h got no response", address));
          break;
        end
      end
    end
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    if (response !== OKAY) fail($sformatf("write of 0x%08h to 0x%03h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of 0x%03h answered %b", address, response));
  endtask

  task automatic check_register(input logic [11:0] address);
    logic [31:0] data;
    read_register(address, data);
    if (data !== model_value(address)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, model_value(address)));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite protocol monitor

  // Keep the slave outputs as sampled at the edge for the tasks, which act a little later
  always @(posedge clk_cfg) begin
    cfg_awready_seen <= cfg_awready;
    cfg_wready_seen <= cfg_wready;
    cfg_arready_seen <= cfg_arready;
    cfg_bvalid_seen <= cfg_bvalid;
    cfg_rvalid_seen <= cfg_rvalid;
    cfg_bresp_seen <= cfg_bresp;
    cfg_rresp_seen <= cfg_rresp;
    cfg_rdata_seen <= cfg_rdata;
  end

  always @(posedge clk_cfg) begin
    bit handshake;
    handshake = cfg_awvalid && cfg_awready || cfg_wvalid && cfg_wready || cfg_arvalid && cfg_arready;
    if (!rst_cfg_n) begin
      if (cfg_settled && cfg_edges_low >= 1 && (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 ||
                                                cfg_arready !== 1'b0 || cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0)) begin
        if (cfg_edges_low >= 2) fail("AXI4-Lite ready or valid output not 0 in the cfg reset");
      end
      monitor_aw_taken <= 1'b0;
      monitor_w_taken <= 1'b0;
      monitor_ar_taken <= 1'b0;
      monitor_write_idle <= 0;
      monitor_read_idle <= 0;
      previous_bvalid <= 1'b0;
      previous_rvalid <= 1'b0;
    end else if (cfg_settled && cfg_edges_high <= AXI_BY_EDGE) begin
      if (cfg_edges_high <= AXI_LOW_EDGES && handshake) fail($sformatf("AXI4-Lite handshake at edge %0d of the cfg reset", cfg_edges_high));
      if (cfg_edges_high == AXI_BY_EDGE && !cfg_awready && !monitor_aw_taken && cfg_awvalid) fail("waiting AXI4-Lite write not accepted by the bound");
      if (cfg_edges_high == AXI_BY_EDGE && !cfg_arready && !monitor_ar_taken && cfg_arvalid) fail("waiting AXI4-Lite read not accepted by the bound");
      if (cfg_edges_high > AXI_LOW_EDGES) begin
        if (cfg_awvalid && cfg_awready) monitor_aw_taken <= 1'b1;
        if (cfg_wvalid && cfg_wready) monitor_w_taken <= 1'b1;
        if (cfg_arvalid && cfg_arready) monitor_ar_taken <= 1'b1;
      end
      monitor_write_age <= 1;
      monitor_read_age <= 1;
      monitor_write_idle <= 0;
      monitor_read_idle <= 0;
      previous_bvalid <= 1'b0;
      previous_rvalid <= 1'b0;
    end else if (cfg_settled) begin
      if (handshake) axi_handshakes++;

      // Unknown outputs
      if ($isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid})) begin
        fail("AXI4-Lite control output unknown");
      end
      if (cfg_bvalid && $isunknown(cfg_bresp)) fail("cfg_bresp unknown");
      if (cfg_rvalid && $isunknown({cfg_rresp, cfg_rdata})) fail("cfg_rdata or cfg_rresp unknown");

      // Held responses
      if (previous_bvalid && !previous_bready && (cfg_bvalid !== 1'b1 || cfg_bresp !== previous_bresp)) begin
        fail("write response changed before its handshake");
      end
      if (previous_rvalid && !previous_rready &&
          (cfg_rvalid !== 1'b1 || cfg_rresp !== previous_rresp || cfg_rdata !== previous_rdata)) begin
        fail("read response changed before its handshake");
      end
      if (cfg_bvalid && cfg_bresp !== OKAY && cfg_bresp !== SLVERR) fail("write response neither OKAY nor SLVERR");
      if (cfg_rvalid && cfg_rresp !== OKAY && cfg_rresp !== SLVERR) fail("read response neither OKAY nor SLVERR");

      // Write channel
      if (monitor_aw_taken && cfg_awready) fail("cfg_awready 1 before the write response was taken");
      if (monitor_w_taken && cfg_wready) fail("cfg_wready 1 before the write response was taken");
      if (cfg_bvalid && !(monitor_aw_taken && monitor_w_taken)) fail("cfg_bvalid without a write");
      if (monitor_aw_taken && monitor_w_taken) begin
        monitor_write_age <= monitor_write_age + 1;
        if (!cfg_bvalid && monitor_write_age >= AXI_RESPONSE_CYCLES) fail("cfg_bvalid later than the bound");
      end else begin
        monitor_write_age <= 1;
      end
      if (!monitor_aw_taken && !monitor_w_taken) begin
        monitor_write_idle <= monitor_write_idle + 1;
        if (monitor_write_idle >= AXI_IDLE_CYCLES && (!cfg_awready || !cfg_wready)) begin
          fail("write channel idle with a ready at 0");
        end
      end else begin
        monitor_write_idle <= 0;
      end
      if (cfg_bvalid && cfg_bready) begin
        monitor_aw_taken <= 1'b0;
        monitor_w_taken <= 1'b0;
      end else begin
        if (cfg_awvalid && cfg_awready) monitor_aw_taken <= 1'b1;
        if (cfg_wvalid && cfg_wready) monitor_w_taken <= 1'b1;
      end

      // Read channel
      if (monitor_ar_taken && cfg_arready) fail("cfg_arready 1 before the read response was taken");
      if (cfg_rvalid && !monitor_ar_taken) fail("cfg_rvalid without a read");
      if (monitor_ar_taken) begin
        monitor_read_age <= monitor_read_age + 1;
        monitor_read_idle <= 0;
        if (!cfg_rvalid && monitor_read_age >= AXI_RESPONSE_CYCLES) fail("cfg_rvalid later than the bound");
      end else begin
        monitor_read_age <= 1;
        monitor_read_idle <= monitor_read_idle + 1;
        if (monitor_read_idle >= AXI_IDLE_CYCLES && !cfg_arready) fail("read channel idle with cfg_arready 0");
      end
      if (cfg_rvalid && cfg_rready) monitor_ar_taken <= 1'b0;
      else if (cfg_arvalid && cfg_arready) monitor_ar_taken <= 1'b1;

      previous_bvalid <= cfg_bvalid;
      previous_bready <= cfg_bready;
      previous_bresp <= cfg_bresp;
      previous_rvalid <= cfg_rvalid;
      previous_rready <= cfg_rready;
      previous_rresp <= cfg_rresp;
      previous_rdata <= cfg_rdata;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Packets

  function automatic int new_packet(int source, int cls, int seq, int length, bit epoch, int fate);
    int id;
    id = packet_count;
    if (id >= MAX_PACKETS) begin
      fail("packet table full");
      return 0;
    end
    packet_count++;
    packet_source[id] = source;
    packet_class[id] = cls;
    packet_seq[id] = seq & 255;
    packet_length[id] = length;
    packet_epoch[id] = epoch;
    packet_generation[id] = credit_generation;
    packet_state[id] = WAITING;
    packet_fate[id] = fate;
    packet_rank[id] = -1;
    packet_late[id] = 1'b0;
    packet_units_sent[id] = 0;
    return id;
  endfunction

  // A packet returns credits when it carries the epoch and generation of the credits now held
  function automatic bit packet_current(int id);
    return packet_generation[id] == credit_generation && packet_epoch[id] == bench_epoch && !resync_pending;
  endfunction

  function automatic void clear_credits();
    for (int v = 0; v < VCS; v++) begin
      balance[v] = 0;
      init_left[v] = 0;
      init_value[v] = 0;
      lossless_pool[v] = 0;
      lossless_due[v].delete();
      lossless_read_bound[v].delete();
      lossless_grant_time[v].delete();
      lossless_bound_behind[v].delete();
      lossy_dequeued[v] = 0;
      lossy_granted[v] = 0;
      drop_message_count[v].delete();
      drop_message_time[v].delete();
      drop_pending[v].delete();
      drop_returned[v] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Resequencer model: which packets each EOP releases, in order

  function automatic void clear_records();
    for (int v = 0; v < VCS; v++) begin
      record_valid[v] = 1'b0;
      record_expected[v] = 0;
      for (int s = 0; s <= WINDOW; s++) record_slot[v][s] = -1;
    end
    for (int c = 0; c < CLASSES; c++) class_queue[c].delete();
  endfunction

  // Move E past one number: release it if held, else count it lost when asked
  function automatic void pass_expected(int vc, bit count_lost);
    if (record_slot[vc][0] >= 0) begin
      class_queue[vc % CLASSES].push_back(record_slot[vc][0]);
      packet_release_time[record_slot[vc][0]] = $realtime;
    end
    else if (count_lost) skipped_count[vc % CLASSES]++;
    for (int s = 0; s < WINDOW; s++) record_slot[vc][s] = record_slot[vc][s + 1];
    record_slot[vc][WINDOW] = -1;
    record_expected[vc] = (record_expected[vc] + 1) & 255;
  endfunction

  // Apply a packet at its EOP transfer; a packet dropped at admission takes part like a released one
  function automatic void resequence(int id);
    int vc;
    int distance;
    vc = vc_of(packet_source[id], packet_class[id]);
    if (!record_valid[vc]) begin
      record_valid[vc] = 1'b1;
      record_expected[vc] = packet_seq[id];
      for (int s = 0; s <= WINDOW; s++) record_slot[vc][s] = -1;
    end
    distance = (packet_seq[id] - record_expected[vc]) & 255;
    if (distance >= 128 || distance >= 1 && distance <= WINDOW && record_slot[vc][distance] >= 0) begin
      packet_late[id] = 1'b1;
      late_count[packet_class[id]]++;
      return;
    end
    while (distance > WINDOW) begin
      pass_expected(vc, 1'b1);
      distance--;
    end
    record_slot[vc][distance] = id;
    while (record_slot[vc][0] >= 0) pass_expected(vc, 1'b0);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Source on rx

  function automatic bit source_idle();
    return send_queue.size() == 0 && current_packet < 0 && rx_idle_left == 0;
  endfunction

  task automatic drive_beat(int id, int beat);
    int beats;
    beats = beats_of(packet_length[id]);
    rx_valid <= 1'b1;
    rx_data <= beat_data(id, beat);
    rx_sop <= beat == 0;
    rx_eop <= beat == beats - 1;
    rx_empty <= beat == beats - 1 ? 5'(empty_of(packet_length[id])) : 5'(random_word());
    if (beat == 0) begin
      rx_src <= 5'(packet_source[id]);
      rx_cls <= 3'(packet_class[id]);
      rx_seq <= 8'(packet_seq[id]);
      rx_len <= 14'(packet_length[id]);
      rx_epoch <= packet_epoch[id];
    end else begin
      rx_src <= 5'(random_word());
      rx_cls <= 3'(random_word());
      rx_seq <= 8'(random_word());
      rx_len <= 14'(random_word());
      rx_epoch <= 1'(random_word());
    end
  endtask

  // Drive noise on every field that valid does not qualify
  task automatic drive_idle();
    rx_valid <= 1'b0;
    rx_data <= {8{random_word()}};
    rx_sop <= 1'(random_word());
    rx_eop <= 1'(random_word());
    rx_empty <= 5'(random_word());
    rx_src <= 5'(random_word());
    rx_cls <= 3'(random_word());
    rx_seq <= 8'(random_word());
    rx_len <= 14'(random_word());
    rx_epoch <= 1'(random_word());
  endtask

  always @(posedge clk_core) begin
    int item;
    bit transfer;
    bit cut;
    transfer = rx_valid === 1'b1 && rx_ready === 1'b1 && core_settled;
    cut = 1'b0;
    rx_beat_history[core_cycle % 64] <= rx_beats_since_reset;
    if (rx_valid === 1'b1 && rx_ready !== 1'b1) rx_stall_cycles++;
    if (rst_core_n && core_edges_high > READY_BY_EDGE && rx_ready !== 1'b1) begin
      rx_ready_low_cycles++;
      rx_ready_low_run++;
      if (rx_ready_low_run > rx_ready_longest_run) rx_ready_longest_run = rx_ready_low_run;
    end else begin
      rx_ready_low_run = 0;
    end

    // With N x G <= RESERVE a lossless packet always fits at once; an expiry or a bank slot costs at most two cycles
    if (rx_valid === 1'b1 && rx_ready !== 1'b1 && current_packet >= 0 && rst_core_n && core_edges_high > READY_BY_EDGE &&
        packet_class[current_packet] < CLASSES && class_lossless(packet_class[current_packet])) begin
      lossless_wait++;
      if (lossless_never_waits && lossless_wait == 3) fail($sformatf("lossless packet %0d waits for room", current_packet));
    end else begin
      lossless_wait = 0;
    end

    // Judge the transfer against the reset
    if (transfer && !rst_core_n && core_edges_low >= 1) fail("rx beat accepted in the core reset");
    if (transfer && rst_core_n && core_edges_high <= READY_LOW_EDGES - 1 && core_settled) begin
      fail($sformatf("rx beat accepted at edge %0d after the core reset", core_edges_high + 1));
    end
    if (rst_core_n && core_edges_high == READY_BY_EDGE - 1 && rx_valid === 1'b1 && !transfer && core_resets > 0) begin
      fail("waiting rx beat not accepted by the bound after the core reset");
    end

    // A core reset cuts the packet in progress; the next beat sent is an SOP
    if (!rst_core_n && current_packet >= 0 && (current_beat > 0 || transfer)) begin
      packet_state[current_packet] = LOST;
      current_packet = -1;
      cut = 1'b1;
    end

    // Count the transfer
    if (transfer && current_packet >= 0 && rst_core_n) begin
      rx_beats_total++;
      rx_beats_since_reset++;
      if (current_beat == 0) begin
        packet_sop_time[current_packet] = $realtime;
        packet_sop_low[current_packet] = rx_ready_low_cycles;
      end
      if (current_beat == beats_of(packet_length[current_packet]) - 1 && packet_class[current_packet] >= CLASSES) begin
        packet_state[current_packet] = DISCARDED;
        current_packet = -1;
      end else if (current_beat == beats_of(packet_length[current_packet]) - 1) begin
        packet_state[current_packet] = ACCEPTED;
        packet_eop_cycle[current_packet] = core_cycle;
        packet_release_time[current_packet] = $realtime;
        if (class_order_check) resequence(current_packet);
        if (!packet_late[current_packet]) accepted_count[packet_class[current_packet]]++;
        else resolve_dropped(current_packet, "late duplicate");
        current_packet = -1;
      end else begin
        current_beat++;
      end
    end

    // Choose the next beat, holding a beat until it is taken
    if (!(rx_valid === 1'b1 && !transfer) || cut) begin
      if (current_packet < 0) begin
        if (rx_idle_left > 0) begin
          rx_idle_left--;
        end else if (send_queue.size() > 0) begin
          item = send_queue.pop_front();
          if (item < 0) begin
            rx_idle_left = -item - 1;
          end else begin
            current_packet = item;
            current_beat = 0;
            packet_state[item] = SENDING;
          end
        end
      end
      if (current_packet >= 0 && (current_beat == 0 || !chance(rx_bubble_percent))) drive_beat(current_packet, current_beat);
      else drive_idle();
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Sink on tx

  always @(posedge clk_core) begin
    tx_ready <= !tx_pause && chance(tx_ready_percent);
  end

  // Identify a packet from its first beat
  function automatic int packet_of_beat(logic [255:0] data);
    int id;
    if (data[31:28] !== 4'ha || data[9:0] !== 10'd0) return -1;
    id = int'(data[27:10]);
    if (id >= packet_count) return -1;
    if (data !== beat_data(id, 0)) return -1;
    return id;
  endfunction

  // Pair dropped packets with lane 1 returns, earliest SOP first with the earliest return that fits its bound.
  // The bench learns of an admission drop only when a later packet passes it, so a drop waits while an earlier
  // packet of its VC and length in units is still undecided, to avoid handing its return to a later drop.
  // A drop whose bound ended before settled must have found its return. At a reset every drop is judged.
  function automatic void match_drops(real settled, bit judge_all = 1'b0);
    int id;
    int units;
    real latest;
    bit found;
    real undecided_from [int];
    int key;
    for (id = 0; id < packet_count && !judge_all; id++) begin
      if (packet_state[id] == ACCEPTED && packet_current(id)) begin
        key = vc_of(packet_source[id], packet_class[id]) * 256 + units_of(packet_length[id]);
        if (!undecided_from.exists(key) || packet_sop_time[id] < undecided_from[key]) undecided_from[key] = packet_sop_time[id];
      end
    end
    for (int v = 0; v < VCS; v++) begin
      for (int k = 0; k < drop_pending[v].size(); k++) begin
        id = drop_pending[v][k];
        units = units_of(packet_length[id]);
        key = v * 256 + units;
        if (undecided_from.exists(key) && undecided_from[key] < packet_sop_time[id]) continue;
        latest = packet_sop_time[id] + DROP_CORE_CYCLES * core_period + (FIFO_FAB_CYCLES + 1) * fab_period + 0.01;
        found = 1'b0;
        for (int m = 0; m < drop_message_count[v].size() && !found; m++) begin
          if (drop_message_count[v][m] == units && drop_message_time[v][m] >= packet_sop_time[id] &&
              drop_message_time[v][m] <= latest) begin
            drop_message_count[v].delete(m);
            drop_message_time[v].delete(m);
            found = 1'b1;
          end
        end
        if (found) begin
          drop_pending[v].delete(k);
          k--;
        end else if (latest < settled) begin
          for (int m = 0; m < drop_message_count[v].size(); m++) begin
            note($sformatf("lane 1 return of %0d credits for that VC at %0.1f ns after the SOP", drop_message_count[v][m],
                           drop_message_time[v][m] - packet_sop_time[id]));
          end
          fail($sformatf("no lane 1 return of %0d credits within the bound for dropped packet %0d (src %0d cls %0d seq %0d)",
                         units, id, packet_source[id], packet_class[id], packet_seq[id]));
          drop_pending[v].delete(k);
          k--;
        end
      end
    end
  endfunction

  // Keep the pending drops of a VC in SOP order
  function automatic void add_drop(int vc, int id);
    int k;
    k = drop_pending[vc].size();
    while (k > 0 && packet_sop_time[drop_pending[vc][k - 1]] > packet_sop_time[id]) k--;
    drop_pending[vc].insert(k, id);
  endfunction

  // Account a packet that did not come out
  function automatic void resolve_dropped(int id, string reason);
    int vc;
    if (packet_state[id] != ACCEPTED) return;
    vc = vc_of(packet_source[id], packet_class[id]);
    if (packet_fate[id] == MUST_PASS && !packet_late[id]) begin
      fail($sformatf("packet %0d (src %0d cls %0d seq %0d len %0d) was dropped (%s)", id, packet_source[id],
                     packet_class[id], packet_seq[id], packet_length[id], reason));
    end
    packet_state[id] = DISCARDED;
    if (!packet_late[id]) dropped_count[packet_class[id]]++;
    if (packet_current(id)) add_drop(vc, id);
  endfunction

  // Take a packet from its class queue; every packet queued ahead of it was dropped at admission
  function automatic void take_from_class_queue(int id);
    int cls;
    int ahead;
    cls = packet_class[id];
    for (int k = 0; k < class_queue[cls].size(); k++) begin
      if (class_queue[cls][k] == id) begin
        for (int j = 0; j < k; j++) begin
          ahead = class_queue[cls].pop_front();
          resolve_dropped(ahead, "passed in its class queue");
        end
        void'(class_queue[cls].pop_front());
        return;
      end
    end
    fail($sformatf("packet %0d (src %0d cls %0d seq %0d) left before its release", id, packet_source[id], cls,
                   packet_seq[id]));
  endfunction

  // Check the tags and the order of a packet starting on tx
  function automatic void check_packet_start(int id);
    int vc;
    if (packet_class[id] >= CLASSES) begin
      fail($sformatf("packet %0d of class %0d left tx though its class is discarded", id, packet_class[id]));
      return;
    end
    vc = vc_of(packet_source[id], packet_class[id]);
    if (tx_src !== 5'(packet_source[id]) || tx_cls !== 3'(packet_class[id]) || tx_len !== 14'(packet_length[id])) begin
      fail($sformatf("tx tags src %0d cls %0d len %0d for packet %0d, expected %0d %0d %0d", tx_src, tx_cls, tx_len,
                     id, packet_source[id], packet_class[id], packet_length[id]));
    end
    if (packet_state[id] == EMITTED) begin
      fail($sformatf("packet %0d sent twice", id));
      return;
    end
    if (packet_state[id] != ACCEPTED) begin
      fail($sformatf("packet %0d left tx before its EOP was accepted", id));
      return;
    end
    if (packet_fate[id] == MUST_DROP || packet_late[id]) begin
      fail($sformatf("packet %0d (src %0d cls %0d seq %0d) left though it must be dropped", id, packet_source[id],
                     packet_class[id], packet_seq[id]));
    end
    if (class_order_check) begin
      take_from_class_queue(id);
    end else begin
      if (packet_rank[id] <= vc_last_rank[vc]) begin
        fail($sformatf("packet %0d (seq %0d) out of order on VC src %0d cls %0d", id, packet_seq[id], packet_source[id],
                       packet_class[id]));
      end
      vc_last_rank[vc] = packet_rank[id];
    end
  endfunction

  // Pair lossless grants with the units of their VC in the order in which the units left
  function automatic void pair_grants(int vc);
    real latency;
    while (lossless_read_bound[vc].size() > 0 && lossless_grant_time[vc].size() > 0) begin
      latency = lossless_grant_time[vc].pop_front() - lossless_read_bound[vc].pop_front();
      credit_grants_paired++;
      if (latency > credit_grant_ns) credit_grant_ns = latency;
      if (lossless_bound_behind[vc].pop_front() && latency > credit_grant_behind_ns) credit_grant_behind_ns = latency;
    end
  endfunction

  // Account a unit whose last beat left tx: a lossless one is owed a grant within the bound.
  // Units are read out in tx order and at most four ahead, so a unit was read no earlier than the last beat of the
  // unit four places before it, and no earlier than 6 clk_core cycles after the EOP transfer that released its packet.
  function automatic void unit_left(int id);
    int vc;
    real read_bound;
    bit behind;
    vc = vc_of(packet_source[id], packet_class[id]);
    packet_units_sent[id]++;
    read_bound = packet_release_time[id] + RELEASE_READ_CYCLES * core_period;
    behind = units_out >= UNITS_AHEAD && unit_sent_time[units_out % UNITS_AHEAD] > read_bound;
    if (behind) read_bound = unit_sent_time[units_out % UNITS_AHEAD];
    unit_sent_time[units_out % UNITS_AHEAD] = $realtime;
    units_out++;
    if (!packet_current(id)) return;
    if (class_lossless(packet_class[id])) begin
      lossless_read_bound[vc].push_back(read_bound);
      lossless_bound_behind[vc].push_back(behind);
      pair_grants(vc);
      if (lossless_pool[vc] > 0) lossless_pool[vc]--;
      else lossless_due[vc].push_back($realtime + GRANT_CORE_CYCLES * core_period + (FIFO_FAB_CYCLES + 1) * fab_period + 0.01);
    end else begin
      lossy_dequeued[vc]++;
    end
  endfunction

  always @(posedge clk_core) begin
    bit new_beat;
    bit transfer;
    int id;
    int beats;

    tx_beat_history[core_cycle % 64] <= tx_beats_since_reset;
    for (int c = 0; c < CLASSES; c++) sent_history[c][core_cycle % 64] <= sent_count[c];

    if (core_settled && !rst_core_n) begin
      if (core_edges_low >= 1 && tx_valid !== 1'b0) fail("tx_valid not 0 in the core reset");
      out_packet = -1;
      previous_tx_valid <= 1'b0;
    end else if (core_settled && core_edges_high <= 1) begin
      if (tx_valid !== 1'b0) fail("tx_valid not 0 after the core reset");
      out_packet = -1;
      previous_tx_valid <= 1'b0;
    end else if (core_settled) begin
      transfer = tx_valid === 1'b1 && tx_ready === 1'b1;
      new_beat = tx_valid === 1'b1 && !(previous_tx_valid && !previous_tx_ready);

      if ($isunknown(tx_valid)) fail("tx_valid unknown");
      if (tx_valid === 1'b0 && (tx_sop !== 1'b0 || tx_eop !== 1'b0)) fail("tx_sop or tx_eop set without tx_valid");
      if (tx_valid === 1'b1 && $isunknown({tx_sop, tx_eop, tx_data})) fail("tx beat unknown");

      // Hold the beat until it is taken
      if (previous_tx_valid && !previous_tx_ready) begin
        if (tx_valid !== 1'b1) begin
          fail("tx_valid fell before the transfer");
        end else if (tx_data !== previous_tx_data || tx_sop !== previous_tx_sop || tx_eop !== previous_tx_eop ||
                     (tx_sop && (tx_src !== previous_tx_src || tx_cls !== previous_tx_cls || tx_len !== previous_tx_len)) ||
                     (tx_eop && tx_empty !== previous_tx_empty)) begin
          fail("tx beat changed before the transfer");
        end
      end

      // Check each new beat
      if (new_beat) begin
        if (out_packet < 0) begin
          if (tx_sop !== 1'b1) begin
            fail("tx beat outside a packet without tx_sop");
          end else begin
            id = packet_of_beat(tx_data);
            if (id < 0) begin
              fail($sformatf("tx packet with unknown first beat %h", tx_data[63:0]));
            end else begin
              check_packet_start(id);
              out_packet = id;
              out_beat = 0;
            end
          end
        end else begin
          if (tx_sop !== 1'b0) fail($sformatf("tx_sop on beat %0d of packet %0d", out_beat, out_packet));
          if (tx_data !== beat_data(out_packet, out_beat)) begin
            fail($sformatf("tx data of packet %0d beat %0d differs", out_packet, out_beat));
          end
        end
        if (out_packet >= 0) begin
          beats = beats_of(packet_length[out_packet]);
          if (tx_eop !== (out_beat == beats - 1)) begin
            fail($sformatf("tx_eop %b on beat %0d of %0d of packet %0d", tx_eop, out_beat, beats, out_packet));
          end
          if (tx_eop === 1'b1 && tx_empty !== 5'(empty_of(packet_length[out_packet]))) begin
            fail($sformatf("tx_empty %0d for packet %0d of %0d bytes", tx_empty, out_packet, packet_length[out_packet]));
          end
        end
      end

      // Account the transfer
      if (transfer) begin
        tx_beats_total++;
        tx_beats_since_reset++;
        if (out_packet >= 0) begin
          beats = beats_of(packet_length[out_packet]);
          class_bytes_out[packet_class[out_packet]] += out_beat == beats - 1 ?
              BEAT_BYTES - empty_of(packet_length[out_packet]) : BEAT_BYTES;
          if (out_beat % 2 == 1 || out_beat == beats - 1) unit_left(out_packet);
          if (out_beat == beats - 1) begin
            packet_out_order[out_packet] = packets_out++;
            if (class_lossless(packet_class[out_packet]) && !packet_current(out_packet)) last_old_lossless_out = core_cycle;
            packet_state[out_packet] = EMITTED;
            sent_count[packet_class[out_packet]]++;
            out_packet = -1;
          end else begin
            out_beat++;
          end
        end
      end

      previous_tx_valid <= tx_valid;
      previous_tx_ready <= tx_ready;
      previous_tx_data <= tx_data;
      previous_tx_sop <= tx_sop;
      previous_tx_eop <= tx_eop;
      previous_tx_empty <= tx_empty;
      previous_tx_src <= tx_src;
      previous_tx_cls <= tx_cls;
      previous_tx_len <= tx_len;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Credit port monitor

  // Before a resync opens an epoch, no lossless unit of the epoch it reuses may be left in the buffer
  function automatic void check_old_units_gone(bit new_epoch);
    int waiting_units;
    waiting_units = 0;
    for (int id = 0; id < packet_count; id++) begin
      if (packet_state[id] == ACCEPTED && packet_epoch[id] == new_epoch && class_lossless(packet_class[id]) &&
          !packet_late[id]) begin
        waiting_units += units_of(packet_length[id]) - packet_units_sent[id];
      end
    end
    if (waiting_units > 2 * UNITS_AHEAD) begin
      fail($sformatf("resync to epoch %0d with %0d lossless units of that epoch still buffered", new_epoch, waiting_units));
    end
  endfunction

  always @(posedge clk_fab) begin
    int vc;
    int count;
    int initial_part;

    if (fab_settled && !rst_fab_n && fab_edges_low >= 2) begin
      if ({cr_grant_valid, cr_drop_valid, cr_resync} !== 3'b000) fail("cr_ valid output in the fab reset");
    end

    if (fab_settled && rst_fab_n && fab_edges_high >= 1) begin
      if ($isunknown({cr_grant_valid, cr_drop_valid, cr_resync})) fail("cr_ valid output unknown");

      // Idle lanes carry zeros
      if (!cr_grant_valid && {cr_grant_src, cr_grant_cls, cr_grant_count} !== '0) fail("lane 0 fields not 0 while idle");
      if (!cr_drop_valid && {cr_drop_src, cr_drop_cls, cr_drop_count} !== '0) fail("lane 1 fields not 0 while idle");
      if (!cr_resync && cr_epoch !== 1'b0) fail("cr_epoch not 0 without cr_resync");
      if (cr_resync && (cr_grant_valid || cr_drop_valid)) fail("resync entry carries a grant");
      if (cr_grant_valid && cr_grant_count == 0) fail("lane 0 grant of 0 credits");
      if (cr_drop_valid && cr_drop_count == 0) fail("lane 1 return of 0 credits");
      if (cr_quiet && $realtime >= cr_quiet_from && (cr_grant_valid || cr_drop_valid)) fail("credit entry between a reset and its resync");
      if ((cr_grant_valid || cr_drop_valid) && $realtime < grant_blackout_end) fail("credit entry within the flight time after the resync");

      // Resync
      if (cr_resync) begin
        if (!resync_pending) fail("resync without a core or fab reset");
        if (!resync_after_full_reset && cr_epoch === bench_epoch) fail($sformatf("resync keeps epoch %0d", cr_epoch));
        if (resync_after_full_reset && cr_epoch !== 1'b0) fail("resync after a full reset with epoch 1");
        check_old_units_gone(cr_epoch);
        note($sformatf("resync, epoch %0d", cr_epoch));
        bench_epoch = cr_epoch;
        credit_generation++;
        resync_count++;
        resync_pending = 1'b0;
        resync_after_full_reset = 1'b0;
        cr_quiet = 1'b0;
        grant_blackout_end = $realtime + model_flight_time * core_period - FIFO_FAB_CYCLES * fab_period - 0.01;
        clear_credits();
        for (int v = 0; v < VCS; v++) begin
          init_left[v] = class_init_grant(v % CLASSES);
          init_value[v] = init_left[v];
        end
        initial_grants_seen = 0;
      end

      if (cr_grant_valid && int'(cr_grant_cls) >= CLASSES) fail("lane 0 grant for a class out of range");
      if (cr_drop_valid && int'(cr_drop_cls) >= CLASSES) fail("lane 1 return for a class out of range");

      // Lane 0: the first grant of each VC after a resync is its initial grant
      if (cr_grant_valid) begin
        grant_entries++;
        vc = vc_of(int'(cr_grant_src), int'(cr_grant_cls));
        count = int'(cr_grant_count);
        balance[vc] += count;
        if (init_left[vc] > 0) begin
          if (count != init_left[vc]) fail($sformatf("initial grant of %0d to VC %0d, expected %0d", count, vc, init_left[vc]));
          initial_part = count < init_left[vc] ? count : init_left[vc];
          init_left[vc] -= initial_part;
          count -= initial_part;
          initial_grants_seen++;
        end
        if (count > 0) begin
          if (class_lossless(vc % CLASSES)) begin
            // The entry sampled at this edge was launched at the one before
            repeat (count) lossless_grant_time[vc].push_back($realtime - fab_period);
            pair_grants(vc);
            while (count > 0 && lossless_due[vc].size() > 0) begin
              void'(lossless_due[vc].pop_front());
              count--;
            end
            lossless_pool[vc] += count;
          end else begin
            lossy_granted[vc] += count;
            if (lossy_granted[vc] > lossy_dequeued[vc] + UNITS_AHEAD) begin
              fail($sformatf("lossy VC %0d granted %0d credits for %0d freed units", vc, lossy_granted[vc], lossy_dequeued[vc]));
            end
          end
        end
        if (balance[vc] > init_value[vc]) begin
          fail($sformatf("VC %0d (src %0d cls %0d) holds %0d credits, more than its initial grant %0d", vc, vc / CLASSES,
                         vc % CLASSES, balance[vc], init_value[vc]));
        end
      end

      // Lane 1
      if (cr_drop_valid) begin
        drop_entries++;
        vc = vc_of(int'(cr_drop_src), int'(cr_drop_cls));
        if (int'(cr_drop_count) > MAX_PACKET_UNITS) fail("lane 1 return larger than a packet");
        balance[vc] += int'(cr_drop_count);
        drop_returned[vc] += int'(cr_drop_count);
        drop_message_count[vc].push_back(int'(cr_drop_count));
        drop_message_time[vc].push_back($realtime);
      end

      // Lossless grants owed from tx
      for (int v = 0; v < VCS; v++) begin
        if (lossless_due[v].size() > 0 && $realtime > lossless_due[v][0]) begin
          fail($sformatf("lossless grant for VC %0d (src %0d cls %0d) later than the bound", v, v / CLASSES, v % CLASSES));
          lossless_due[v].delete();
        end
      end
    end
  end

  // Mark the cr_ outputs quiet from a core or fab reset until the resync
  task automatic credits_lost(real quiet_delay);
    match_drops($realtime, 1'b1);
    cr_quiet = 1'b1;
    cr_quiet_from = $realtime + quiet_delay + 0.01;
    resync_pending = 1'b1;
    for (int v = 0; v < VCS; v++) begin
      lossless_due[v].delete();
      lossless_read_bound[v].delete();
      lossless_grant_time[v].delete();
      lossless_bound_behind[v].delete();
      drop_message_count[v].delete();
      drop_message_time[v].delete();
      drop_pending[v].delete();
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Pass-through checker

  // Expect the value driven three edges back, or 0 when either register was in reset
  always @(posedge clk_fab) begin
    logic [527:0] next_value;
    logic [527:0] expected;
    if (fab_settled && fab_cycle >= 4) begin
      if (pt_reset_edge[(fab_cycle - 1) % 4] || pt_reset_edge[(fab_cycle - 2) % 4]) expected = '0;
      else expected = pt_history[(fab_cycle - 3) % 4];
      if (pt_out_data !== expected) begin
        fail($sformatf("pt_out_data %h.., expected %h..", pt_out_data[527:464], expected[527:464]));
      end
      pt_checked++;
    end
    pt_reset_edge[fab_cycle % 4] <= !rst_fab_n || fab_edges_high < 2;

    for (int w = 0; w < 16; w++) next_value[w*32 +: 32] = random_word();
    next_value[527:512] = 16'(random_word());
    if (pt_pattern == 1) next_value = '1;
    else if (pt_pattern == 2) next_value = '0;
    else if (pt_pattern == 3) next_value = 528'(1) << (fab_cycle % 528);
    else if (pt_pattern == 4) next_value = ~(528'(1) << (fab_cycle % 528));
    pt_in_data <= next_value;
    pt_history[fab_cycle % 4] <= next_value;
  end

  // ---------------------------------------------------------------------------------------------
  // Reset sequences

  // Forget what a core reset empties
  function automatic void core_emptied();
    for (int id = 0; id < packet_count; id++) begin
      if (packet_state[id] == ACCEPTED) packet_state[id] = LOST;
    end
    clear_records();
    foreach (vc_started[v]) vc_started[v] = 1'b0;
    rx_beats_since_reset = 0;
    tx_beats_since_reset = 0;
    units_out = 0;
    for (int c = 0; c < CLASSES; c++) begin
      accepted_count[c] = 0;
      sent_count[c] = 0;
      dropped_count[c] = 0;
      skipped_count[c] = 0;
      late_count[c] = 0;
    end
  endfunction

  // Assert a set of resets between edges, hold them and release them together
  task automatic apply_reset(bit core, bit cfg, bit fab, int cfg_cycles);
    @(posedge clk_core);
    #(core_period * 0.3);
    note($sformatf("reset core %0d cfg %0d fab %0d", core, cfg, fab));
    if (core) begin
      rst_core_n = 1'b0;
      core_resets++;
      core_emptied();
      credits_lost(CR_QUIET_FAB_CYCLES * fab_period);
    end
    if (fab) begin
      rst_fab_n = 1'b0;
      fab_resets++;
      credits_lost(fab_period);
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
      cfg_resets++;
    end
    if (core && cfg) model_defaults();
    if (core && cfg && fab) resync_after_full_reset = 1'b1;
    repeat (cfg_cycles) @(posedge clk_cfg);
    #(core_period * 0.4);
    if (core) rst_core_n = 1'b1;
    if (cfg) rst_cfg_n = 1'b1;
    if (fab) rst_fab_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Random traffic

  function automatic int pick_length(int mode, int limit);
    int length;
    int roll;
    roll = random_range(0, 99);
    case (mode)
      1: length = 64;
      2: length = chance(50) ? 64 : 96;
      3: length = random_range(64, 256);
      4: length = random_range(1400, 1500);
      5: length = 256;
      6: length = 96;
      7: length = random_range(64, 128);
      default: begin
        if (roll < 18) length = 64;
        else if (roll < 28) length = 65;
        else if (roll < 36) length = 96;
        else if (roll < 38) length = 1500;
        else if (roll < 40) length = chance(50) ? MAX_LENGTH : 1500;
        else if (roll < 60) length = random_range(64, 256);
        else if (roll < 80) length = random_range(257, 1024);
        else if (roll < 95) length = random_range(1025, 2048);
        else if (roll < 99) length = random_range(2049, 4096);
        else length = random_range(8000, MAX_LENGTH);
      end
    endcase
    if (length > limit) length = limit;
    return length;
  endfunction

  // Queue one batch of packets on a VC that holds the credits for all of them, in a shuffled order
  function automatic void generate_batch();
    int source;
    int cls;
    int vc;
    int size;
    int lengths [WINDOW];
    int ids [WINDOW];
    int total;
    int limit;
    int swap;
    int other;
    bit lossless;
    for (int attempt = 0; attempt < 8; attempt++) begin
      source = random_range(traffic_source_low, traffic_source_high);
      cls = random_range(0, CLASSES - 1);
      if (!traffic_classes[cls] || resync_pending) continue;
      vc = vc_of(source, cls);
      lossless = class_lossless(cls);
      limit = MAX_LENGTH;
      if (lossless) limit = 64 * class_init_grant(cls) < traffic_lossless_limit ? 64 * class_init_grant(cls) : traffic_lossless_limit;
      if (limit < MIN_LENGTH) continue;
      // The first packet of a VC after a core reset sets E, so the first batch goes in order
      size = chance(traffic_reorder_percent) && vc_started[vc] ? random_range(2, WINDOW) : 1;
      total = 0;
      for (int k = 0; k < size; k++) begin
        lengths[k] = pick_length(traffic_length_mode, limit);
        total += units_of(lengths[k]);
      end
      while (size > 1 && total > traffic_batch_units) begin
        size--;
        total -= units_of(lengths[size]);
      end
      if (balance[vc] < total) begin
        size = 1;
        total = units_of(lengths[0]);
        if (balance[vc] < total) continue;
      end
      balance[vc] -= total;
      for (int k = 0; k < size; k++) begin
        ids[k] = new_packet(source, cls, next_seq[vc], lengths[k], bench_epoch, lossless ? MUST_PASS : MAY_DROP);
        next_seq[vc] = (next_seq[vc] + 1) & 255;
      end
      for (int k = size - 1; k > 0; k--) begin
        swap = random_range(0, k);
        other = ids[k];
        ids[k] = ids[swap];
        ids[swap] = other;
      end
      for (int k = 0; k < size; k++) send_queue.push_back(ids[k]);
      vc_started[vc] = 1'b1;
      return;
    end
  endfunction

  always @(posedge clk_core) begin
    if (traffic_on && send_queue.size() < traffic_queue_depth) generate_batch();
    if (core_cycle % 512 == 0) match_drops($realtime - 100.0);
  end

  // ---------------------------------------------------------------------------------------------
  // Waiting and final checks

  // Wait until the source is idle and tx has been quiet for a while
  task automatic wait_quiet(int limit);
    longint start;
    int idle;
    start = core_cycle;
    while (!source_idle()) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail("source did not empty");
        return;
      end
    end
    idle = 0;
    while (idle < 300) begin
      @(posedge clk_core);
      if (tx_valid === 1'b1 || out_packet >= 0) idle = 0;
      else idle++;
      if (core_cycle - start > limit) begin
        fail("tx did not go idle");
        return;
      end
    end
    repeat (64) @(posedge clk_fab);
  endtask

  // Resolve the packets that never left, then compare the credits held with the initial grants
  task automatic check_credits_final();
    int expected;
    int mismatches;
    for (int c = 0; c < CLASSES; c++) begin
      while (class_queue[c].size() > 0) resolve_dropped(class_queue[c].pop_front(), "never sent");
    end
    for (int id = 0; id < packet_count; id++) begin
      if (packet_state[id] == ACCEPTED) begin
        if (class_order_check && !packet_late[id]) begin
          fail($sformatf("packet %0d (src %0d cls %0d seq %0d) accepted but never released", id, packet_source[id],
                         packet_class[id], packet_seq[id]));
        end
        resolve_dropped(id, "never sent");
      end
    end
    match_drops($realtime);
    if (resync_pending) return;
    mismatches = 0;
    for (int v = 0; v < VCS && mismatches < 4; v++) begin
      expected = init_value[v];
      if (!class_lossless(v % CLASSES) && expected > LOSSY_FLOOR) begin
        if (balance[v] < LOSSY_FLOOR || balance[v] > expected) begin
          fail($sformatf("lossy VC %0d holds %0d credits at rest, outside %0d to %0d", v, balance[v], LOSSY_FLOOR, expected));
          mismatches++;
        end
      end else if (balance[v] != expected) begin
        fail($sformatf("VC %0d (src %0d cls %0d) holds %0d credits at rest, expected %0d", v, v / CLASSES, v % CLASSES,
                       balance[v], expected));
        mismatches++;
      end
      if (drop_message_count[v].size() != 0) begin
        fail($sformatf("VC %0d got %0d lane 1 returns for no dropped packet", v, drop_message_count[v].size()));
        mismatches++;
      end
    end
    note("credits at rest match the initial grants");
  endtask

  function automatic int sum_of(int counts [CLASSES]);
    int total;
    total = 0;
    foreach (counts[c]) total += counts[c];
    return total;
  endfunction

  // Compare every counter with the bench's count at rest
  task automatic check_counters();
    logic [31:0] value;
    int expected [5];
    for (int c = 0; c < CLASSES; c++) begin
      expected[ADMITTED] = accepted_count[c] - dropped_count[c];
      expected[DROPPED] = dropped_count[c];
      expected[SENT] = sent_count[c];
      expected[LATE] = late_count[c];
      expected[SKIPPED] = skipped_count[c];
      for (int k = 0; k < 5; k++) begin
        read_register(counter_address(c, k), value);
        if (value !== 32'(expected[k])) fail($sformatf("counter 0x%03h reads %0d, expected %0d", counter_address(c, k), value, expected[k]));
      end
    end
    read_register(ADDR_RX_BEATS, value);
    if (value !== 32'(rx_beats_since_reset)) fail($sformatf("RX_BEATS reads %0d, expected %0d", value, rx_beats_since_reset));
    read_register(ADDR_TX_BEATS, value);
    if (value !== 32'(tx_beats_since_reset)) fail($sformatf("TX_BEATS reads %0d, expected %0d", value, tx_beats_since_reset));
    note($sformatf("counters match: %0d packets sent, %0d dropped at admission, %0d late", sum_of(sent_count),
                   sum_of(dropped_count), sum_of(late_count)));
  endtask

  // Read counters while traffic runs and hold them to the bench's counts around the read
  task automatic read_counters_running(int cycles);
    logic [31:0] value;
    longint start;
    longint at_read;
    longint low;
    int cls;
    start = core_cycle;
    while (core_cycle - start < cycles - 300) begin
      repeat (60) @(posedge clk_cfg);
      at_read = core_cycle;
      read_register(ADDR_RX_BEATS, value);
      low = rx_beat_history[(at_read - COUNTER_LAG - 1) % 64];
      if (value < low || value > rx_beats_since_reset) fail($sformatf("RX_BEATS reads %0d while the bench counts %0d to %0d", value, low, rx_beats_since_reset));
      at_read = core_cycle;
      read_register(ADDR_TX_BEATS, value);
      low = tx_beat_history[(at_read - COUNTER_LAG - 1) % 64];
      if (value < low || value > tx_beats_since_reset) fail($sformatf("TX_BEATS reads %0d while the bench counts %0d to %0d", value, low, tx_beats_since_reset));
      cls = random_range(0, CLASSES - 1);
      at_read = core_cycle;
      read_register(counter_address(cls, SENT), value);
      low = sent_history[cls][(at_read - COUNTER_LAG - 1) % 64];
      if (value < low || value > sent_count[cls]) fail($sformatf("SENT(%0d) reads %0d while the bench counts %0d to %0d", cls, value, low, sent_count[cls]));
    end
  endtask

  // Count ingress stalls and egress beats over a window
  task automatic measure_window(int cycles, bit require_ingress, bit require_egress);
    longint rx_start;
    longint tx_start;
    longint stall_start;
    rx_start = rx_beats_total;
    tx_start = tx_beats_total;
    stall_start = rx_stall_cycles;
    repeat (cycles) @(posedge clk_core);
    figure_ingress = 1000.0 * real'(rx_beats_total - rx_start) / real'(cycles);
    figure_egress = 1000.0 * real'(tx_beats_total - tx_start) / real'(cycles);
    note($sformatf("%0d cycles: %0.1f beats in and %0.1f out per 1000 cycles, rx stalled %0d cycles", cycles,
                   figure_ingress, figure_egress, rx_stall_cycles - stall_start));
    if (require_ingress && rx_stall_cycles != stall_start) fail($sformatf("rx_ready 0 for %0d offered beats", rx_stall_cycles - stall_start));
    if (require_egress && tx_beats_total - tx_start != cycles) fail($sformatf("tx sent %0d beats in %0d cycles", tx_beats_total - tx_start, cycles));
  endtask

  // Print the longest time from a lossless unit's read to its grant at the cr_ pins
  task automatic print_credit_figure();
    if (credit_grant_ns < 0.0) begin
      fail("no lossless grant was paired with its unit, so credit_grant_ns has no value");
      return;
    end
    note($sformatf("%0d lossless grants paired; %0.2f ns at most for units read behind the unit four places ahead",
                   credit_grants_paired, credit_grant_behind_ns));
    $display("FIGURE credit_grant_ns %0.2f", credit_grant_ns);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Start-up

  // Configure under reset, then release the core and fab resets and wait for the initial grants
  task automatic start_block();
    model_defaults();
    clear_credits();
    clear_records();
    core_emptied();
    for (int v = 0; v < VCS; v++) begin
      next_seq[v] = 0;
      vc_last_rank[v] = -1;
    end
    resync_pending = 1'b1;
    resync_after_full_reset = 1'b1;
    repeat (12) @(posedge clk_cfg);
    #(core_period * 0.4);
    rst_cfg_n = 1'b1;
    repeat (AXI_BY_EDGE) @(posedge clk_cfg);
    configure();
    repeat (2) @(posedge clk_cfg);
    #(core_period * 0.4);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_grants(1'b1);
  endtask

  // Wait for the resync and the initial grants, holding STATUS to the epoch seen at the pins
  task automatic wait_grants(bit strict);
    logic [31:0] status;
    longint start;
    longint window_end;
    start = core_cycle;
    while (resync_pending) begin
      @(posedge clk_core);
      if (core_cycle - start > QUIET_LIMIT) begin
        fail("no resync after the reset");
        return;
      end
    end
    window_end = core_cycle + model_flight_time;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[3] === 1'b1) break;
      if (last_old_lossless_out > window_end) window_end = last_old_lossless_out;
      if (strict && core_cycle > window_end + INIT_DONE_CYCLES + 64) begin
        fail($sformatf("initial grants not done within the bound, STATUS 0x%h", status));
        return;
      end
      if (core_cycle - start > QUIET_LIMIT) begin
        fail("initial grants not done");
        return;
      end
      repeat (16) @(posedge clk_cfg);
    end
    if (status[0] !== 1'b1 || status[1] !== bench_epoch || status[2] !== 1'b0) begin
      fail($sformatf("STATUS 0x%h after the initial grants, epoch at the pins %0d", status, bench_epoch));
    end
    repeat (FIFO_FAB_CYCLES + 4) @(posedge clk_fab);
    for (int v = 0; v < VCS; v++) begin
      if (init_left[v] != 0) begin
        fail($sformatf("VC %0d missed %0d initial credits", v, init_left[v]));
        break;
      end
    end
    note($sformatf("initial grants done: epoch %0d, %0d grants", bench_epoch, initial_grants_seen));
  endtask

  task automatic set_lossless(int cls, int grant);
    write_register(class_address(cls, CTRL), 32'h0000_0061);
    write_register(class_address(cls, INIT_GRANT), grant);
  endtask

  // Configuration of each test, written before the core and fab resets are released
  task automatic configure();
    case (test_name)
      "workload", "backpressure": begin
        set_lossless(CLASSES - 1, 2);
        write_register(ADDR_RESERVE, 64);
        for (int c = 0; c < CLASSES; c++) write_register(class_address(c, QUANTUM), 1024 << (c % 3));
      end
      "admission", "reorder": begin
        set_lossless(CLASSES - 1, 8);
        write_register(ADDR_RESERVE, 256);
      end
      "credits": begin
        set_lossless(CLASSES - 2, 4);
        set_lossless(CLASSES - 1, 4);
        write_register(ADDR_RESERVE, 256);
        write_register(class_address(0, INIT_GRANT), 300);
      end
      "resets": begin
        set_lossless(CLASSES - 1, 8);
        write_register(ADDR_RESERVE, 256);
      end
      default: ;
    endcase
    write_register(ADDR_FLIGHT_TIME, test_name == "resets" ? 600 : 200);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Directed programs written by the reference model

  task automatic run_program(string name);
    string stim_file;
    string expect_file;
    int packet_index;
    int expect_pointer;
    logic [63:0] word;
    int op;
    int target;
    int index;
    stim_file = $sformatf("tests/cases/%s.c%0d.stim.hex", name, CLASSES);
    expect_file = $sformatf("tests/cases/%s.c%0d.expect.hex", name, CLASSES);
    for (int i = 0; i < PROGRAM_WORDS; i++) program_words[i] = '0;
    for (int i = 0; i < EXPECT_WORDS; i++) expect_words[i] = '0;
    $readmemh(stim_file, program_words);
    $readmemh(expect_file, expect_words);
    if (program_words[0][63:56] == OP_END || $isunknown(program_words[0])) begin
      fail($sformatf("no program in %s", stim_file));
      return;
    end
    note($sformatf("program %s", stim_file));
    class_order_check = 1'b0;
    program_ids.delete();
    foreach (vc_last_rank[v]) vc_last_rank[v] = -1;

    // Find the first expectation block after the packet fates
    expect_pointer = 0;
    for (int i = 0; i < PROGRAM_WORDS && program_words[i][63:56] != OP_END; i++) begin
      if (program_words[i][63:56] == OP_PACKET) expect_pointer++;
    end

    packet_index = 0;
    for (int pc = 0; pc < PROGRAM_WORDS; pc++) begin
      word = program_words[pc];
      op = int'(word[63:56]);
      if (op == OP_END) break;
      target = 0;
      index = int'(word[15:0]);
      if (index < program_ids.size()) target = program_ids[index];
      case (op)
        OP_PACKET: program_ids.push_back(program_packet(word, expect_words[packet_index++]));
        OP_IDLE: send_queue.push_back(-int'(word[31:0]));
        OP_WRITE: write_register(word[43:32], word[31:0]);
        OP_TX: begin
          tx_ready_percent = int'(word[7:0]);
          tx_pause = word[7:0] == 0;
        end
        OP_WAIT_SENT: wait_sent(word[31:0] == 0 ? QUIET_LIMIT : int'(word[31:0]));
        OP_WAIT: repeat (int'(word[31:0])) @(posedge clk_core);
        OP_DRAIN: begin
          wait_released(QUIET_LIMIT);
          wait_quiet(QUIET_LIMIT);
          resolve_program_drops();
        end
        OP_CHECK: check_block(expect_pointer);
        OP_STEP: note($sformatf("%s step %0d", name, word[31:0]));
        OP_HELD: begin
          if (packet_state[target] == EMITTED) fail($sformatf("%s: packet %0d left though it is held", name, word[15:0]));
        end
        OP_OUT: begin
          if (packet_state[target] != EMITTED) fail($sformatf("%s: packet %0d has not left", name, word[15:0]));
        end
        OP_SKIPPED_AT: check_skipped_at(target, int'(word[55:40]), int'(word[39:32]), int'(word[31:16]));
        OP_MEASURE: measure_window(int'(word[31:0]), word[32], word[33]);
        OP_BUBBLES: rx_bubble_percent = int'(word[7:0]);
        OP_AFTER: begin
          index = int'(word[31:16]);
          if (packet_state[target] != EMITTED || packet_state[program_ids[index]] != EMITTED ||
              packet_out_order[target] < packet_out_order[program_ids[index]]) begin
            fail($sformatf("%s: packet %0d left before packet %0d", name, word[15:0], index));
          end
        end
        OP_STALLED: begin
          while (packet_state[target] == WAITING) @(posedge clk_core);
          repeat (int'(word[31:16])) @(posedge clk_core);
          if (current_packet != target || current_beat > 3) begin
            fail($sformatf("%s: packet %0d not held at its first beats by rx_ready", name, word[15:0]));
          end
        end
        default: fail($sformatf("bad program word %h", word));
      endcase
    end
  endtask

  // Queue one packet of a program, spending credits unless it travels on an old epoch
  function automatic int program_packet(logic [63:0] word, logic [31:0] expectation);
    int vc;
    int id;
    int length;
    bit old;
    length = int'(word[35:22]);
    old = word[21];
    vc = vc_of(int'(word[52:48]), int'(word[46:44]));
    id = new_packet(int'(word[52:48]), int'(word[46:44]), int'(word[43:36]), length, old ? !bench_epoch : bench_epoch,
                    expectation[31:28] == 0 ? MUST_PASS : MUST_DROP);
    packet_rank[id] = int'(expectation[27:0]);
    if (!old) begin
      balance[vc] -= units_of(length);
      if (balance[vc] < 0) fail($sformatf("program packet %0d needs credits that VC %0d does not hold", id, vc));
    end
    send_queue.push_back(id);
    return id;
  endfunction

  task automatic wait_sent(int limit);
    longint start;
    start = core_cycle;
    while (!source_idle()) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail("program packets not accepted in time");
        return;
      end
    end
  endtask

  // Wait until every program packet that the model sends has left, held ones included
  task automatic wait_released(int limit);
    longint start;
    bit pending;
    start = core_cycle;
    do begin
      pending = 1'b0;
      foreach (program_ids[k]) begin
        if (packet_fate[program_ids[k]] == MUST_PASS && packet_state[program_ids[k]] != EMITTED) pending = 1'b1;
      end
      if (pending) repeat (16) @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail("program packets that the model sends did not leave");
        return;
      end
    end while (pending);
  endtask

  // Packets the model drops must never leave, and their credits come back on lane 1
  function automatic void resolve_program_drops();
    foreach (program_ids[k]) begin
      if (packet_state[program_ids[k]] == ACCEPTED && packet_fate[program_ids[k]] == MUST_DROP) resolve_dropped(program_ids[k], "model");
    end
    match_drops($realtime);
  endfunction

  // Compare counters and lane 1 totals with one expectation block of the model
  task automatic check_block(inout int pointer);
    logic [31:0] value;
    int expected;
    for (int c = 0; c < CLASSES; c++) begin
      for (int k = 0; k < 5; k++) begin
        expected = int'(expect_words[pointer++]);
        read_register(counter_address(c, k), value);
        if (value !== 32'(expected)) fail($sformatf("counter 0x%03h reads %0d, model %0d", counter_address(c, k), value, expected));
      end
    end
    expected = int'(expect_words[pointer++]);
    read_register(ADDR_RX_BEATS, value);
    if (value !== 32'(expected)) fail($sformatf("RX_BEATS reads %0d, model %0d", value, expected));
    expected = int'(expect_words[pointer++]);
    read_register(ADDR_TX_BEATS, value);
    if (value !== 32'(expected)) fail($sformatf("TX_BEATS reads %0d, model %0d", value, expected));
    for (int v = 0; v < VCS; v++) begin
      expected = int'(expect_words[pointer++]);
      if (drop_returned[v] != expected) fail($sformatf("VC %0d got %0d credits on lane 1, model %0d", v, drop_returned[v], expected));
    end
    note("counters and lane 1 returns match the model");
  endtask

  // Read SKIPPED of a class a given number of cycles after the EOP of a packet
  task automatic check_skipped_at(int id, int delay, int cls, int expected);
    logic [31:0] value;
    while (packet_state[id] == WAITING || packet_state[id] == SENDING) @(posedge clk_core);
    if (core_cycle > packet_eop_cycle[id] + delay) fail($sformatf("program is late for the SKIPPED read after packet %0d", id));
    while (core_cycle < packet_eop_cycle[id] + delay) @(posedge clk_core);
    read_register(counter_address(cls, SKIPPED), value);
    if (value !== 32'(expected)) begin
      fail($sformatf("SKIPPED(%0d) reads %0d at %0d cycles after packet %0d, expected %0d", cls, value, delay, id, expected));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests

  // Sustained mixed traffic at full rate on both ports
  task automatic test_workload();
    int window;
    lossless_never_waits = 1'b1;
    window = 6000;
    void'($value$plusargs("window=%d", window));
    traffic_reorder_percent = 30;
    traffic_queue_depth = 6;
    traffic_lossless_limit = 512;
    traffic_batch_units = 32;
    tx_pause = 1'b1;
    traffic_on = 1'b1;
    repeat (500) @(posedge clk_core);
    tx_pause = 1'b0;
    repeat (1000) @(posedge clk_core);
    fork
      measure_window(window, 1'b0, 1'b0);
      read_counters_running(window);
    join
    $display("FIGURE ingress_beats_per_kcycle %0.1f", figure_ingress);
    $display("FIGURE egress_beats_per_kcycle %0.1f", figure_egress);
    if (figure_ingress < 1000.0 || figure_egress < 1000.0) fail("throughput below one beat in and one out per cycle");
    traffic_on = 1'b0;
    wait_quiet(QUIET_LIMIT);
    check_credits_final();
    check_counters();
    print_credit_figure();
  endtask

  task automatic test_backpressure();
    lossless_never_waits = 1'b1;
    traffic_reorder_percent = 20;
    traffic_lossless_limit = 512;
    traffic_on = 1'b1;
    note("tx_ready at random, one half");
    tx_ready_percent = 50;
    repeat (3000) @(posedge clk_core);
    note("tx_ready at random, one in eight");
    tx_ready_percent = 12;
    repeat (2000) @(posedge clk_core);
    note("tx paused for 4000 cycles");
    tx_pause = 1'b1;
    repeat (4000) @(posedge clk_core);
    tx_pause = 1'b0;
    note("tx_ready at random, nine in ten, rx with bubbles");
    tx_ready_percent = 90;
    rx_bubble_percent = 30;
    repeat (3000) @(posedge clk_core);
    traffic_on = 1'b0;
    tx_ready_percent = 100;
    rx_bubble_percent = 0;
    wait_quiet(QUIET_LIMIT);
    check_credits_final();
    check_counters();
  endtask

  task automatic test_passthrough();
    for (int p = 1; p <= 4; p++) begin
      pt_pattern = p;
      repeat (600) @(posedge clk_fab);
    end
    pt_pattern = 0;
    traffic_queue_depth = 2;
    traffic_on = 1'b1;
    repeat (2000) @(posedge clk_fab);
    traffic_on = 1'b0;
    wait_quiet(QUIET_LIMIT);
    apply_reset(1'b0, 1'b0, 1'b1, 10);
    wait_grants(1'b1);
    repeat (500) @(posedge clk_fab);
    note($sformatf("%0d pass-through cycles compared", pt_checked));

    shift_mode_resets();
    repeat (500) @(posedge clk_fab);
    traffic_on = 1'b0;
    wait_quiet(QUIET_LIMIT);
    check_credits_final();
  endtask

  // With scan_mode high every flop is clocked by scan_clk, so in a capture cycle registers behind synchronous
  // resets must take their reset values from scan_clk edges alone. The functional clocks are held high,
  // because a clock mux that kept the functional input would then pass no scan edge at all.
  task automatic shift_mode_resets();
    int wait_cycles;
    note("scan mode: scan_clk alone resets the core, cfg and fab registers");

    // Hold a packet on tx
    tx_pause = 1'b1;
    traffic_queue_depth = 1;
    traffic_on = 1'b1;
    wait_cycles = 0;
    while (tx_valid !== 1'b1 && wait_cycles < 2000) begin
      @(posedge clk_core);
      wait_cycles++;
    end
    traffic_on = 1'b0;
    while (!source_idle()) @(posedge clk_core);
    wait_cycles = 0;
    while (rx_ready !== 1'b1 && wait_cycles < 2000) begin
      @(posedge clk_core);
      wait_cycles++;
    end
    if (tx_valid !== 1'b1 || rx_ready !== 1'b1 || cfg_awready !== 1'b1 || cfg_arready !== 1'b1 || pt_out_data == '0)
      fail("outputs not in their idle state before scan mode");

    // Stop the functional clocks high
    @(posedge clk_cfg);
    clocks_held = 1'b1;
    #(2.0 * fab_period);

    // Assert every reset pin and select scan_clk between scan edges, with scan_en low so that every
    // flop takes its functional input (a capture cycle). With scan_en high the netlist's scan flops
    // would shift their chains instead, so no register could take its reset value.
    @(negedge scan_clk);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_fab_n = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    #1.0;
    if (tx_valid !== 1'b1 || rx_ready !== 1'b1 || cfg_awready !== 1'b1 || pt_out_data == '0)
      fail("registers reset before any scan_clk edge");

    // Clock the resets in with scan_clk
    repeat (3) @(posedge scan_clk);
    #1.0;
    if (tx_valid !== 1'b0) fail("tx_valid not 0 after scan_clk capture edges with rst_core_n low");
    if (rx_ready !== 1'b0) fail("rx_ready not 0 after scan_clk capture edges with rst_core_n low");
    if (cfg_awready !== 1'b0 || cfg_arready !== 1'b0)
      fail("AXI4-Lite ready outputs not 0 after scan_clk capture edges with rst_cfg_n low");
    if (pt_out_data !== '0) fail("pt_out_data not 0 after scan_clk capture edges with rst_fab_n low");
    if (cr_grant_valid !== 1'b0 || cr_drop_valid !== 1'b0 || cr_resync !== 1'b0)
      fail("cr_ valid outputs not 0 after scan_clk capture edges with rst_fab_n low");
    note("scan_clk capture resets seen on tx, rx, AXI4-Lite and pass-through outputs");

    // Leave scan mode and restart under all three resets
    @(negedge scan_clk);
    scan_mode = 1'b0;
    scan_en = 1'b0;

    // Expect 0 from the pass-through until the fab reset ends, because scan_clk already reset both registers
    foreach (pt_reset_edge[i]) pt_reset_edge[i] = 1'b1;
    clocks_held = 1'b0;
    apply_reset(1'b1, 1'b1, 1'b1, 10);
    tx_pause = 1'b0;
    traffic_queue_depth = 2;
    traffic_on = 1'b1;
    wait_grants(1'b1);
  endtask


  // Register access: reset values, byte lanes, fields, errors and requests that meet
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] address;
    logic [11:0] other;
    logic [3:0] strobe;
    logic [11:0] writable [$];
    logic [11:0] read_only [$];
    logic [11:0] unmapped [$];

    writable = '{ADDR_RESERVE, ADDR_GAP_TIMEOUT, ADDR_FLIGHT_TIME};
    for (int c = 0; c < CLASSES; c++) begin
      for (int f = 0; f < 5; f++) writable.push_back(class_address(c, f));
      for (int k = 0; k < 5; k++) read_only.push_back(counter_address(c, k));
      for (int o = 5'h14; o <= 5'h1c; o += 4) begin
        unmapped.push_back(12'h100 + 12'(c * 32 + o));
        unmapped.push_back(12'h200 + 12'(c * 32 + o));
      end
    end
    read_only.push_back(ADDR_ID);
    read_only.push_back(ADDR_STATUS);
    read_only.push_back(ADDR_RX_BEATS);
    read_only.push_back(ADDR_TX_BEATS);
    for (int c = CLASSES; c < 8; c++) begin
      for (int o = 0; o <= 5'h1c; o += 4) begin
        unmapped.push_back(12'h100 + 12'(c * 32 + o));
        unmapped.push_back(12'h200 + 12'(c * 32 + o));
      end
    end
    unmapped.push_back(12'h008);
    unmapped.push_back(12'h00c);
    unmapped.push_back(12'h01c);
    unmapped.push_back(12'h020);
    unmapped.push_back(12'h0fc);
    unmapped.push_back(12'h308);
    unmapped.push_back(12'h3fc);
    unmapped.push_back(12'h400);
    unmapped.push_back(12'h800);
    unmapped.push_back(12'hffc);

    note("reset values");
    read_register(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h", value));
    read_register(ADDR_STATUS, value);
    if (value !== {28'd0, 1'b1, 1'b0, bench_epoch, 1'b1}) fail($sformatf("STATUS reads 0x%08h", value));
    foreach (writable[i]) check_register(writable[i]);
    foreach (read_only[i]) begin
      if (read_only[i] == ADDR_ID || read_only[i] == ADDR_STATUS) continue;
      read_register(read_only[i], value);
      if (value !== 32'd0) fail($sformatf("counter 0x%03h reads %0d before traffic", read_only[i], value));
    end

    note("byte lanes and fields of every writable register");
    foreach (writable[i]) begin
      for (int k = 0; k < 4; k++) begin
        data = random_word();
        strobe = k == 0 ? 4'hf : k == 1 ? 4'h0 : 4'(random_word());
        axi_write(writable[i], data, strobe, response);
        if (response !== OKAY) fail($sformatf("write to 0x%03h answered %b", writable[i], response));
        check_register(writable[i]);
      end
      write_register(writable[i], 32'hffff_ffff);
      check_register(writable[i]);
    end

    note("address bits 1 and 0 are ignored");
    axi_write(ADDR_RESERVE | 12'h3, 32'h0000_0123, 4'hf, response);
    if (response !== OKAY) fail("write with address bits 1:0 set answered an error");
    read_register(ADDR_RESERVE | 12'h2, value);
    if (value !== 32'h0000_0123) fail($sformatf("RESERVE reads 0x%08h through an unaligned address", value));

    note("errors: read-only and unmapped registers");
    foreach (read_only[i]) begin
      read_register(read_only[i], value);
      axi_write(read_only[i], ~value, 4'(random_word()), response);
      if (response !== SLVERR) fail($sformatf("write to read-only 0x%03h answered %b", read_only[i], response));
      if (read_only[i] == ADDR_ID) check_register(ADDR_ID);
    end
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], random_word(), 4'hf, response);
      if (response !== SLVERR) fail($sformatf("write to unmapped 0x%03h answered %b", unmapped[i], response));
      axi_read(unmapped[i], value, response);
      if (response !== SLVERR || value !== 32'd0) fail($sformatf("read of unmapped 0x%03h answered %b with 0x%08h", unmapped[i], response, value));
    end
    foreach (writable[i]) check_register(writable[i]);

    note("a read and a write of one register at one edge");
    for (int k = 0; k < 8; k++) begin
      address = writable[random_range(0, writable.size() - 1)];
      data = random_word();
      value = model_value(address);
      fork
        axi_write(address, data, 4'hf, response);
        axi_read(address, data, response);
      join
      if (data !== value) fail($sformatf("read of 0x%03h with a write at one edge returned 0x%08h, old value 0x%08h", address, data, value));
      check_register(address);
    end

    note("a read and a write of different registers at one edge");
    for (int k = 0; k < 8; k++) begin
      address = writable[random_range(0, writable.size() - 1)];
      value = model_value(ADDR_ID);
      fork
        write_register(address, random_word());
        check_register(ADDR_ID);
      join
      check_register(address);
    end

    note("back-to-back accesses with random ready and skew");
    axi_delay_percent = 40;
    axi_skew_percent = 40;
    for (int k = 0; k < 24; k++) begin
      address = writable[random_range(0, writable.size() - 1)];
      other = writable[random_range(0, writable.size() - 1)];
      if (other == address) other = ADDR_ID;
      fork
        write_register(address, random_word());
        check_register(other);
      join
    end
    axi_delay_percent = 0;
    axi_skew_percent = 0;
    foreach (writable[i]) check_register(writable[i]);

    note("a second request on a busy channel waits for the response");
    busy_channel_write();
    busy_channel_read();

    note("W before AW");
    data_before_address();
    check_register(ADDR_GAP_TIMEOUT);
  endtask

  // Hold a write response and offer a second write: neither ready may rise until the response is taken
  task automatic busy_channel_write();
    int guard;
    #0.05;
    while (write_busy) cfg_step();
    write_busy = 1'b1;
    cfg_awaddr = ADDR_FLIGHT_TIME;
    cfg_wdata = 32'h0000_0321;
    cfg_wstrb = 4'hf;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b0;
    cfg_step();
    if (!(cfg_awready_seen && cfg_wready_seen)) fail("idle write channel did not take AW and W at the first edge");
    model_write(ADDR_FLIGHT_TIME, 32'h0000_0321, 4'hf);
    cfg_awaddr = ADDR_GAP_TIMEOUT;
    cfg_wdata = 32'h0000_0456;
    for (int k = 0; k < 10; k++) begin
      cfg_step();
      if (cfg_awready_seen || cfg_wready_seen) fail("second write accepted before the first response was taken");
    end
    if (!cfg_bvalid_seen) fail("write response missing");
    cfg_bready = 1'b1;
    guard = 0;
    do begin
      cfg_step();
      guard++;
    end while (!cfg_bvalid_seen && guard < 10);
    if (cfg_bresp_seen !== OKAY) fail("first write answered an error");
    cfg_bready = 1'b0;
    guard = 0;
    while (cfg_awvalid || cfg_wvalid) begin
      cfg_step();
      if (cfg_awready_seen) cfg_awvalid = 1'b0;
      if (cfg_wready_seen) cfg_wvalid = 1'b0;
      if (++guard > AXI_IDLE_CYCLES + 2) begin
        fail("second write not accepted after the first response");
        break;
      end
    end
    model_write(ADDR_GAP_TIMEOUT, 32'h0000_0456, 4'hf);
    cfg_bready = 1'b1;
    do cfg_step(); while (!cfg_bvalid_seen);
    cfg_bready = 1'b0;
    write_busy = 1'b0;
    check_register(ADDR_FLIGHT_TIME);
    check_register(ADDR_GAP_TIMEOUT);
  endtask

  task automatic busy_channel_read();
    int guard;
    #0.05;
    while (read_busy) cfg_step();
    read_busy = 1'b1;
    cfg_araddr = ADDR_ID;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b0;
    cfg_step();
    if (!cfg_arready_seen) fail("idle read channel did not take AR at the first edge");
    cfg_araddr = ADDR_FLIGHT_TIME;
    for (int k = 0; k < 10; k++) begin
      cfg_step();
      if (cfg_arready_seen) fail("second read accepted before the first response was taken");
    end
    if (!cfg_rvalid_seen || cfg_rdata_seen !== ID_VALUE) fail("held read response is not ID");
    cfg_rready = 1'b1;
    cfg_step();
    cfg_rready = 1'b0;
    guard = 0;
    while (cfg_arvalid) begin
      cfg_step();
      if (cfg_arready_seen) cfg_arvalid = 1'b0;
      if (++guard > AXI_IDLE_CYCLES + 2) begin
        fail("second read not accepted after the first response");
        break;
      end
    end
    cfg_rready = 1'b1;
    do cfg_step(); while (!cfg_rvalid_seen);
    if (cfg_rdata_seen !== model_value(ADDR_FLIGHT_TIME)) fail("second read returned the wrong register");
    cfg_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  // Offer W three cycles before AW; the write takes effect at the AW edge
  task automatic data_before_address();
    #0.05;
    while (write_busy) cfg_step();
    write_busy = 1'b1;
    cfg_wdata = 32'h0000_0777;
    cfg_wstrb = 4'h3;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    cfg_step();
    if (!cfg_wready_seen) fail("W alone not accepted");
    cfg_wvalid = 1'b0;
    repeat (3) begin
      cfg_step();
      if (cfg_bvalid_seen) fail("write response before AW");
    end
    cfg_awaddr = ADDR_GAP_TIMEOUT;
    cfg_awvalid = 1'b1;
    cfg_step();
    if (!cfg_awready_seen) fail("AW not accepted after W");
    cfg_awvalid = 1'b0;
    model_write(ADDR_GAP_TIMEOUT, 32'h0000_0777, 4'h3);
    do cfg_step(); while (!cfg_bvalid_seen);
    cfg_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  // Hold up to four classes to their token buckets while another at line rate takes the rest of the port
  task automatic bucket_rates(int first, int count, int spare);
    longint start_bytes [CLASSES];
    longint bytes;
    int rates [4];
    int window;
    int expected;
    int tolerance;
    rates = '{32'h0400, 32'h0300, 32'h0200, 32'h0500};
    traffic_classes = '0;
    traffic_classes[spare] = 1'b1;
    for (int k = 0; k < count; k++) begin
      write_register(class_address(first + k, RATE), rates[k]);
      write_register(class_address(first + k, BURST), 256);
      write_register(class_address(first + k, CTRL), 32'h90);
      traffic_classes[first + k] = 1'b1;
    end
    traffic_length_mode = 5;
    traffic_on = 1'b1;
    repeat (1500) @(posedge clk_core);
    window = 8000;
    for (int c = 0; c < CLASSES; c++) start_bytes[c] = class_bytes_out[c];
    repeat (window) @(posedge clk_core);
    for (int k = 0; k < count; k++) begin
      bytes = class_bytes_out[first + k] - start_bytes[first + k];
      expected = window * rates[k] / 256;
      tolerance = 256 + 2 * 256;
      note($sformatf("class %0d sent %0d bytes in %0d cycles, its bucket allows %0d", first + k, bytes, window, expected));
      if (bytes > expected + tolerance || bytes < expected - tolerance) fail($sformatf("class %0d off the rate of its bucket", first + k));
    end
    traffic_on = 1'b0;
    wait_quiet(QUIET_LIMIT);
    for (int k = 0; k < count; k++) begin
      write_register(class_address(first + k, RATE), field_default(RATE));
      write_register(class_address(first + k, BURST), field_default(BURST));
    end
  endtask

  // Token buckets of every class, then deficit round robin shares of all classes
  task automatic test_shaping();
    longint start_bytes [CLASSES];
    longint bytes;
    longint total;
    int window;
    int expected;
    int tolerance;

    note("token buckets of classes 0 to 3 against class 4 at line rate");
    bucket_rates(0, 4, 4);
    note($sformatf("token buckets of classes 4 to %0d against class 0 at line rate", CLASSES - 1));
    bucket_rates(4, CLASSES - 4, 0);
    check_credits_final();

    note("round robin shares of every class with quanta of 256 bytes times the class number plus one, tx_ready at one half");
    for (int c = 0; c < CLASSES; c++) begin
      write_register(class_address(c, QUANTUM), 256 * (c + 1));
      write_register(class_address(c, CTRL), 32'h90);
    end
    traffic_classes = '1;
    traffic_length_mode = 7;
    tx_ready_percent = 50;
    traffic_on = 1'b1;
    repeat (2000) @(posedge clk_core);
    window = 8000;
    for (int c = 0; c < CLASSES; c++) start_bytes[c] = class_bytes_out[c];
    repeat (window) @(posedge clk_core);
    total = 0;
    for (int c = 0; c < CLASSES; c++) total += class_bytes_out[c] - start_bytes[c];
    for (int c = 0; c < CLASSES; c++) begin
      bytes = class_bytes_out[c] - start_bytes[c];
      expected = int'(total * (c + 1) / (CLASSES * (CLASSES + 1) / 2));
      tolerance = 256 * (c + 1) + 2 * 128;
      note($sformatf("class %0d sent %0d of %0d bytes, its quantum gives %0d", c, bytes, total, expected));
      if (bytes > expected + tolerance || bytes < expected - tolerance) fail($sformatf("class %0d share off its quantum", c));
    end
    traffic_on = 1'b0;
    tx_ready_percent = 100;
    wait_quiet(QUIET_LIMIT);
    check_credits_final();
    check_counters();
  endtask

  // Lossless conservation, lossy grants and floor, lane 1 returns, and the credit bound under load
  task automatic test_credits();
    lossless_never_waits = 1'b1;
    traffic_source_high = gap_source - 1;
    traffic_lossless_limit = 256;
    traffic_reorder_percent = 20;
    traffic_on = 1'b1;
    note("mixed traffic with tx at full rate");
    repeat (3000) @(posedge clk_core);
    note("tx paused: lossless VCs fill the reserve and lossy packets fill the rest");
    tx_pause = 1'b1;
    repeat (1200) @(posedge clk_core);
    note("lossy 64-byte packets dropped while the lossless backlog drains");
    traffic_length_mode = 1;
    tx_pause = 1'b0;
    tx_ready_percent = 60;
    repeat (3000) @(posedge clk_core);
    traffic_on = 1'b0;
    tx_ready_percent = 100;
    wait_quiet(QUIET_LIMIT);
    check_credits_final();
    discard_high_classes();

    note("lossy grants with 192 units held by a gap: every other lossy VC comes back to 144 credits");
    traffic_length_mode = 0;
    hold_units_by_gap();
    traffic_on = 1'b1;
    traffic_classes = '1;
    traffic_classes[0] = 1'b0;
    repeat (3000) @(posedge clk_core);
    traffic_on = 1'b0;
    wait_quiet(QUIET_LIMIT);
    for (int v = 0; v < VCS; v++) begin
      if (v % CLASSES == 0 || class_lossless(v % CLASSES)) continue;
      if (balance[v] != LOSSY_FLOOR) begin
        fail($sformatf("lossy VC %0d holds %0d credits while the buffer is nearly full", v, balance[v]));
        break;
      end
    end
    release_gap();
    wait_quiet(QUIET_LIMIT);
    note($sformatf("%0d grant entries and %0d drop entries", grant_entries, drop_entries));
    if (drop_entries == 0) fail("no lane 1 return seen");
    check_credits_final();
    check_counters();
    print_credit_figure();
  endtask

  // Classes from NUM_CLASSES to 7 have no VC. A record index of source x CLASSES + class would put class k of
  // source 10 on class k - CLASSES of source 11, so that VC holds a gap whose missing number the discarded packets
  // carry. More than 512 units of them follow, which would leave no room if they took any.
  task automatic discard_high_classes();
    int source;
    int vc;
    int id;
    int beats;
    int held [$];
    int fillers [$];
    longint stalls;
    if (CLASSES == 8) begin
      note("no class is discarded with eight classes");
      return;
    end
    note($sformatf("classes %0d to 7 discarded: at full rate, counted only in RX_BEATS, no credit and no record", CLASSES));
    source = 10;

    // Open a gap on each VC that a discarded class could alias
    for (int k = CLASSES; k < 8; k++) begin
      vc = vc_of(source + 1, k - CLASSES);
      balance[vc] -= 1;
      held.push_back(new_packet(source + 1, k - CLASSES, next_seq[vc] + 1, 64, bench_epoch, MUST_PASS));
      send_queue.push_back(held[$]);
    end
    wait_quiet(QUIET_LIMIT);

    // Send the discarded packets back to back, the missing and the held numbers first
    stalls = rx_stall_cycles;
    beats = 0;
    for (int k = CLASSES; k < 8; k++) begin
      vc = vc_of(source + 1, k - CLASSES);
      send_queue.push_back(new_packet(source, k, next_seq[vc], 64, bench_epoch, MUST_DROP));
      send_queue.push_back(new_packet(source, k, next_seq[vc] + 1, 65, bench_epoch, MUST_DROP));
      beats += 5;
    end
    for (int n = 0; n < 5; n++) begin
      id = new_packet(random_range(0, SOURCES - 1), random_range(CLASSES, 7), random_range(0, 255), n == 2 ? 96 : MAX_LENGTH,
                      bench_epoch, MUST_DROP);
      send_queue.push_back(id);
      beats += beats_of(packet_length[id]);
    end
    wait_quiet(QUIET_LIMIT);
    if (rx_stall_cycles != stalls) fail($sformatf("rx_ready 0 for %0d beats of discarded classes", rx_stall_cycles - stalls));
    foreach (held[k]) begin
      if (packet_state[held[k]] == EMITTED) fail($sformatf("packet %0d left though its gap is still open", held[k]));
    end
    check_counters();
    note($sformatf("%0d beats of discarded classes taken without a stall", beats));

    // Fill the gaps, after which each VC sends in order
    for (int k = CLASSES; k < 8; k++) begin
      vc = vc_of(source + 1, k - CLASSES);
      balance[vc] -= 1;
      fillers.push_back(new_packet(source + 1, k - CLASSES, next_seq[vc], 64, bench_epoch, MUST_PASS));
      send_queue.push_back(fillers[$]);
      next_seq[vc] = (next_seq[vc] + 2) & 255;
    end
    wait_quiet(QUIET_LIMIT);
    foreach (held[k]) begin
      if (packet_state[held[k]] != EMITTED || packet_state[fillers[k]] != EMITTED) fail("gap on a VC next to a discarded class not filled");
    end
  endtask

  // Hold three 4,096-byte packets of class 0 behind a missing sequence number

  task automatic hold_units_by_gap();
    int vc;
    vc = vc_of(gap_source, 0);
    write_register(class_address(0, CTRL), 32'h90);
    gap_first = next_seq[vc];
    balance[vc] -= 3 * 64 + 2;
    if (balance[vc] < 0) fail("gap VC lacks the credits for the held packets");
    send_queue.push_back(new_packet(gap_source, 0, gap_first, 64, bench_epoch, MUST_PASS));
    for (int k = 2; k <= 4; k++) send_queue.push_back(new_packet(gap_source, 0, gap_first + k, 4096, bench_epoch, MUST_PASS));
    next_seq[vc] = (gap_first + 5) & 255;
  endtask

  task automatic release_gap();
    send_queue.push_back(new_packet(gap_source, 0, gap_first + 1, 64, bench_epoch, MUST_PASS));
  endtask

  // Sustained 64 and 96-byte streams after an egress pause keep both ports at full rate
  task automatic bank_balance(int bubbles);
    for (int c = 0; c < 4; c++) write_register(class_address(c, CTRL), 32'h90);
    traffic_classes = '0;
    traffic_classes[3:0] = '1;
    traffic_reorder_percent = 0;
    traffic_queue_depth = 8;
    traffic_length_mode = 1;
    tx_pause = 1'b1;
    traffic_on = 1'b1;
    repeat (400) @(posedge clk_core);
    traffic_length_mode = 6;
    rx_bubble_percent = bubbles;
    tx_pause = 1'b0;
    repeat (2) @(posedge clk_core);
    measure_window(600, 1'b1, 1'b1);
    traffic_on = 1'b0;
    rx_bubble_percent = 0;
    wait_quiet(QUIET_LIMIT);
  endtask

  task automatic test_admission();
    run_program("admission");
    check_credits_final();
    class_order_check = 1'b1;
    note("bank balance: 64-byte stream, egress pause, then 96-byte stream");
    bank_balance(0);
    note("bank balance with input bubbles");
    bank_balance(25);
    check_credits_final();
  endtask

  task automatic test_reorder();
    run_program("reorder");
    check_credits_final();
    expiry_meets_sop();
    check_credits_final();
    expiries_due_together(8);
    check_credits_final();
    expiry_meets_sop_in_buffer(16);
    check_credits_final();

    // Start the last program from empty records, as the model does
    note("core reset before the program of a lossless packet that waits in a full buffer");
    apply_reset(1'b1, 1'b0, 1'b0, 10);
    wait_grants(1'b1);
    run_program("waiting");
    check_credits_final();
  endtask

  // The number after the last one that left each VC, once a program has released everything
  function automatic void expected_after_program(ref int expected [VCS]);
    int best_rank [VCS];
    int vc;
    foreach (best_rank[v]) begin
      best_rank[v] = -1;
      expected[v] = 0;
    end
    foreach (program_ids[k]) begin
      vc = vc_of(packet_source[program_ids[k]], packet_class[program_ids[k]]);
      if (packet_state[program_ids[k]] == EMITTED && packet_rank[program_ids[k]] > best_rank[vc]) begin
        best_rank[vc] = packet_rank[program_ids[k]];
        expected[vc] = (packet_seq[program_ids[k]] + 1) & 255;
      end
    end
  endfunction

  // Hold E+1 and send E at every offset around the expiry of its gap: either E arrives first and both leave,
  // or the gap expires, E is a late duplicate and SKIPPED and LATE grow by one, with rx_ready low in pairs
  task automatic expiry_meets_sop();
    int expected [VCS];
    int filler [$];
    int vc;
    int id;
    int lost;
    int low_start;
    logic [31:0] skipped_before [2];
    logic [31:0] late_before [2];
    logic [31:0] value;
    note("an expiry meeting the SOP that fills the gap, at every offset");
    expected_after_program(expected);
    write_register(ADDR_GAP_TIMEOUT, 16);
    for (int k = 0; k < 2; k++) begin
      read_register(counter_address(1 + k, SKIPPED), skipped_before[k]);
      read_register(counter_address(1 + k, LATE), late_before[k]);
    end
    low_start = int'(rx_ready_low_cycles);
    for (int offset = 24; offset <= 72; offset++) begin
      vc = vc_of((offset - 24) % SOURCES, 1 + (offset - 24) / SOURCES);
      vc_last_rank[vc] = -1;
      for (int k = 0; k < 3; k++) begin
        id = new_packet(vc / CLASSES, vc % CLASSES, expected[vc] + (k == 0 ? 0 : k == 1 ? 2 : 1), 64, bench_epoch,
                        k == 2 ? MAY_DROP : MUST_PASS);
        packet_rank[id] = k == 0 ? 0 : k == 1 ? 2 : 1;
        balance[vc]--;
        if (k == 2) filler.push_back(id);
        if (k == 2) send_queue.push_back(-offset);
        send_queue.push_back(id);
      end
    end
    wait_sent(QUIET_LIMIT);
    repeat (200) @(posedge clk_core);
    wait_quiet(QUIET_LIMIT);
    lost = 0;
    foreach (filler[k]) begin
      if (packet_state[filler[k]] != EMITTED) begin
        lost++;
        resolve_dropped(filler[k], "late after its expiry");
      end
    end
    for (int k = 0; k < 2; k++) begin
      read_register(counter_address(1 + k, SKIPPED), value);
      lost -= int'(value - skipped_before[k]);
    end
    note($sformatf("%0d of %0d gaps expired before their filler", filler.size() - count_emitted(filler), filler.size()));
    if (lost != 0) fail("SKIPPED does not match the fillers that did not leave");
    late_matches_lost(filler, late_before);
    if (int'(rx_ready_low_cycles) - low_start != 2 * (filler.size() - count_emitted(filler))) begin
      fail($sformatf("rx_ready low for %0d cycles with %0d expiries", int'(rx_ready_low_cycles) - low_start,
                     filler.size() - count_emitted(filler)));
    end
  endtask

  // Open gaps while GAP_TIMEOUT is 0, so that no age moves, then start the ticks: every gap falls due at the same
  // tick, and the expiries must follow one another with rx_ready low for two cycles each and no break
  task automatic expiries_due_together(int count);
    int expected [VCS];
    int held [$];
    int vc;
    int id;
    int low_start;
    logic [31:0] skipped_before;
    logic [31:0] value;
    note($sformatf("%0d gaps falling due at one tick", count));
    expected_after_program(expected);
    write_register(ADDR_GAP_TIMEOUT, 0);
    read_register(counter_address(3, SKIPPED), skipped_before);

    // Hold E + 2 on VCs spread over every group of the expiry search
    for (int k = 0; k < count; k++) begin
      vc = vc_of(k * SOURCES / count, 3);
      vc_last_rank[vc] = -1;
      for (int j = 0; j < 2; j++) begin
        id = new_packet(vc / CLASSES, 3, expected[vc] + 2 * j, 64, bench_epoch, MUST_PASS);
        packet_rank[id] = j;
        balance[vc]--;
        send_queue.push_back(id);
        if (j == 1) held.push_back(id);
      end
    end
    wait_sent(QUIET_LIMIT);
    repeat (100) @(posedge clk_core);
    foreach (held[k]) begin
      if (packet_state[held[k]] == EMITTED) fail($sformatf("packet %0d left though its gap cannot expire", held[k]));
    end

    // Start the ticks and count the cycles with rx_ready low
    low_start = int'(rx_ready_low_cycles);
    rx_ready_longest_run = 0;
    write_register(ADDR_GAP_TIMEOUT, 64);
    repeat (3 * 64 + 16 + 2 * count + 64) @(posedge clk_core);
    note($sformatf("rx_ready low for %0d cycles, %0d of them in one run", int'(rx_ready_low_cycles) - low_start,
                   rx_ready_longest_run));
    if (int'(rx_ready_low_cycles) - low_start != 2 * count || rx_ready_longest_run != 2 * count) begin
      fail($sformatf("%0d expiries due together held rx_ready low for %0d cycles, %0d in one run, expected %0d in one",
                     count, int'(rx_ready_low_cycles) - low_start, rx_ready_longest_run, 2 * count));
    end
    read_register(counter_address(3, SKIPPED), value);
    if (value - skipped_before != 32'(count)) fail($sformatf("SKIPPED(3) grew by %0d for %0d expiries", value - skipped_before, count));
    wait_quiet(QUIET_LIMIT);
    foreach (held[k]) begin
      if (packet_state[held[k]] != EMITTED) fail($sformatf("packet %0d not released by its expiry", held[k]));
    end
  endtask

  // Restart the ticks with a single gap pending, so that its expiry is decided at the same distance from the write
  // in every trial, and send its filler one cycle later each time. A filler may be late only if its expiry held
  // rx_ready low before its SOP was transferred, since an SOP at the pins or in the input buffer guards its VC.
  // The second half of the trials sends three-beat packets, so that the filler's SOP lands in the other entry
  // of the input buffer.
  task automatic expiry_meets_sop_in_buffer(int offsets);
    int trials;
    int expected [VCS];
    int vc;
    int ids [3];
    int late;
    longint low_start;
    logic [31:0] skipped_before;
    logic [31:0] late_before;
    logic [31:0] value;
    trials = 2 * offsets;
    note($sformatf("a filler sent at %0d offsets around the decision of its expiry, with the ticks restarted", offsets));
    expected_after_program(expected);
    read_register(counter_address(4, SKIPPED), skipped_before);
    read_register(counter_address(4, LATE), late_before);
    late = 0;
    for (int k = 0; k < trials; k++) begin
      vc = vc_of(k % SOURCES, 4);
      vc_last_rank[vc] = -1;
      for (int j = 0; j < 3; j++) begin
        ids[j] = new_packet(vc / CLASSES, 4, expected[vc] + j, k >= offsets && j < 2 ? 96 : 64, bench_epoch,
                            j == 1 ? MAY_DROP : MUST_PASS);
        packet_rank[ids[j]] = j;
        balance[vc] -= units_of(packet_length[ids[j]]);
      end
      expected[vc] = (expected[vc] + 3) & 255;

      // Open the gap with the ticks stopped
      write_register(ADDR_GAP_TIMEOUT, 0);
      send_queue.push_back(ids[0]);
      send_queue.push_back(ids[2]);
      wait_sent(QUIET_LIMIT);
      repeat (20) @(posedge clk_core);

      // Start the ticks and send the filler at this trial's offset
      write_register(ADDR_GAP_TIMEOUT, 16);
      low_start = rx_ready_low_cycles;
      send_queue.push_back(-(3 * 16 - offsets / 2 + k % offsets));
      send_queue.push_back(ids[1]);
      wait_quiet(QUIET_LIMIT);

      // Judge the filler by the expiries seen before its SOP
      if (packet_state[ids[1]] != EMITTED) begin
        late++;
        resolve_dropped(ids[1], "late after its expiry");
        if (packet_sop_low[ids[1]] - low_start < 2) fail($sformatf("filler %0d late though no expiry came before its SOP", ids[1]));
        if (rx_ready_low_cycles - low_start != 2) fail($sformatf("rx_ready low for %0d cycles with one expiry", rx_ready_low_cycles - low_start));
      end else if (rx_ready_low_cycles != low_start) begin
        fail($sformatf("rx_ready low for %0d cycles though filler %0d filled its gap", rx_ready_low_cycles - low_start, ids[1]));
      end
      if (packet_state[ids[2]] != EMITTED) fail($sformatf("packet %0d not released", ids[2]));
    end
    read_register(counter_address(4, SKIPPED), value);
    if (value - skipped_before != 32'(late)) fail($sformatf("SKIPPED(4) grew by %0d for %0d late fillers", value - skipped_before, late));
    read_register(counter_address(4, LATE), value);
    if (value - late_before != 32'(late)) fail($sformatf("LATE(4) grew by %0d for %0d late fillers", value - late_before, late));
    note($sformatf("%0d of %0d fillers came after their expiry", late, trials));
  endtask

  function automatic int count_emitted(int ids [$]);
    int count;
    count = 0;
    foreach (ids[k]) if (packet_state[ids[k]] == EMITTED) count++;
    return count;
  endfunction

  task automatic late_matches_lost(int ids [$], logic [31:0] late_before [2]);
    logic [31:0] value;
    int late;
    late = 0;
    for (int k = 0; k < 2; k++) begin
      read_register(counter_address(1 + k, LATE), value);
      late += int'(value - late_before[k]);
    end
    if (late != ids.size() - count_emitted(ids)) fail($sformatf("LATE grew by %0d for %0d fillers that did not leave", late, ids.size() - count_emitted(ids)));
  endtask

  // Each reset alone in mid-traffic, all three together, and the epoch cases
  task automatic test_resets();
    logic [31:0] value;
    lossless_never_waits = 1'b1;
    traffic_lossless_limit = 512;
    traffic_on = 1'b1;
    repeat (1500) @(posedge clk_core);

    note("core reset alone: AXI works, counters read 0, a write is kept");
    fork
      apply_reset(1'b1, 1'b0, 1'b0, 10);
      begin
        wait (rst_core_n === 1'b0);
        repeat (2) @(posedge clk_cfg);
        write_register(class_address(3, QUANTUM), 3000);
        read_register(ADDR_RX_BEATS, value);
        if (value !== 32'd0) fail($sformatf("RX_BEATS reads %0d in the core reset", value));
        read_register(ADDR_STATUS, value);
        if (value[0] !== 1'b0) fail("STATUS[0] is 1 in the core reset");
      end
    join
    check_register(class_address(3, QUANTUM));
    check_register(ADDR_RESERVE);
    wait_grants(1'b1);
    repeat (1500) @(posedge clk_core);

    note("fab reset alone");
    apply_reset(1'b0, 1'b0, 1'b1, 10);
    wait_grants(1'b1);
    repeat (1500) @(posedge clk_core);

    note("old-epoch lossless packets delayed past the resync");
    traffic_on = 1'b0;
    while (!source_idle()) @(posedge clk_core);
    apply_reset(1'b0, 1'b0, 1'b1, 10);
    while (resync_pending) @(posedge clk_core);
    send_old_packets(CLASSES - 1, 6);
    wait_grants(1'b1);
    traffic_on = 1'b1;
    repeat (1000) @(posedge clk_core);

    note("an old-epoch lossless packet arriving at the end of the flight time after a core reset");
    resync_flight_edge();

    note("cfg reset alone during a write whose response is held");
    cfg_reset_in_write();
    repeat (1500) @(posedge clk_core);

    note("two fab resets while units of the first epoch stay buffered");
    tx_pause = 1'b1;
    repeat (300) @(posedge clk_core);
    apply_reset(1'b0, 1'b0, 1'b1, 10);
    while (resync_pending) @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    apply_reset(1'b0, 1'b0, 1'b1, 10);
    repeat (1500) @(posedge clk_core);
    if (!resync_pending) fail("new epoch opened while units of the epoch before are buffered");
    read_register(ADDR_STATUS, value);
    if (value[2] !== 1'b1) fail("STATUS[2] not 1 while the resync waits");
    tx_pause = 1'b0;
    wait_grants(1'b0);
    repeat (1000) @(posedge clk_core);

    note("core reset with old-epoch packets still to arrive");
    traffic_queue_depth = 8;
    repeat (200) @(posedge clk_core);
    apply_reset(1'b1, 1'b0, 1'b0, 10);
    wait_grants(1'b0);
    traffic_queue_depth = 4;
    repeat (1500) @(posedge clk_core);

    note("cfg and fab resets together: without the core reset the epoch toggles and the configuration stays");
    if (bench_epoch !== 1'b0) begin
      apply_reset(1'b0, 1'b0, 1'b1, 10);
      wait_grants(1'b0);
    end
    apply_reset(1'b0, 1'b1, 1'b1, 10);
    for (int c = 0; c < CLASSES; c++) check_register(class_address(c, CTRL));
    check_register(ADDR_RESERVE);
    wait_grants(1'b1);
    repeat (500) @(posedge clk_core);

    if (bench_epoch !== 1'b0) begin
      note("fab reset to bring the epoch to 0 before the full reset");
      apply_reset(1'b0, 1'b0, 1'b1, 10);
      wait_grants(1'b0);
      repeat (500) @(posedge clk_core);
    end
    note("all three resets together with packets of epoch 0 still to arrive");
    traffic_queue_depth = 8;
    repeat (100) @(posedge clk_core);
    apply_reset(1'b1, 1'b1, 1'b1, 10);
    traffic_queue_depth = 4;
    for (int c = 0; c < CLASSES; c++) check_register(class_address(c, CTRL));
    check_register(ADDR_RESERVE);
    check_register(ADDR_FLIGHT_TIME);
    wait_grants(1'b1);
    repeat (1500) @(posedge clk_core);
    traffic_on = 1'b0;
    wait_quiet(QUIET_LIMIT);
    check_credits_final();
    check_counters();
  endtask

  // Send an old-epoch lossless packet so that its SOP arrives 16 cycles before FLIGHT_TIME has passed since
  // the resync was seen; the window must still mark it old
  task automatic resync_flight_edge();
    longint seen;
    int vc;
    int id;
    traffic_on = 1'b0;
    while (!source_idle()) @(posedge clk_core);
    wait_quiet(QUIET_LIMIT);
    write_register(ADDR_FLIGHT_TIME, 200);
    apply_reset(1'b1, 1'b0, 1'b0, 10);
    while (resync_pending) @(posedge clk_core);
    seen = core_cycle;
    vc = vc_of(9, CLASSES - 1);
    id = new_packet(9, CLASSES - 1, next_seq[vc], 512, !bench_epoch, MUST_PASS);
    next_seq[vc] = (next_seq[vc] + 1) & 255;
    while (core_cycle < seen + model_flight_time - 16 - 2) @(posedge clk_core);
    send_queue.push_back(id);
    wait_grants(1'b1);
    write_register(ADDR_FLIGHT_TIME, 600);
    traffic_on = 1'b1;
    repeat (1000) @(posedge clk_core);
  endtask

  // Send lossless packets on the epoch before the current one; they use no credit of the new epoch
  task automatic send_old_packets(int cls, int count);
    int id;
    int vc;
    for (int k = 0; k < count; k++) begin
      vc = vc_of(k, cls);
      id = new_packet(k, cls, next_seq[vc], 512, !bench_epoch, MUST_PASS);
      next_seq[vc] = (next_seq[vc] + 1) & 255;
      send_queue.push_back(id);
    end
  endtask

  // A cfg reset while a write response is held keeps the write; a read waits in the first cycle after
  task automatic cfg_reset_in_write();
    logic [31:0] value;
    #0.05;
    while (write_busy) cfg_step();
    write_busy = 1'b1;
    cfg_awaddr = class_address(2, QUANTUM);
    cfg_wdata = 32'h0000_0999;
    cfg_wstrb = 4'hf;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b0;
    cfg_step();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    model_write(class_address(2, QUANTUM), 32'h0000_0999, 4'hf);
    repeat (2) cfg_step();
    write_busy = 1'b0;
    fork
      apply_reset(1'b0, 1'b1, 1'b0, 10);
      begin
        wait (rst_cfg_n === 1'b0);
        wait (rst_cfg_n === 1'b1);
        read_register(class_address(2, QUANTUM), value);
        if (value !== 32'h0000_0999) fail($sformatf("write before the cfg reset lost: 0x%08h", value));
      end
    join
    for (int c = 0; c < CLASSES; c++) begin
      for (int f = 0; f < 5; f++) check_register(class_address(c, f));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) << 17) ^ 64'(seed);
    for (int c = 0; c < CLASSES; c++) class_bytes_out[c] = 0;
    drive_idle();
    note($sformatf("test=%s seed=%0d clk_core %0.4f ns", test_name, seed, core_period));
    start_block();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "passthrough": test_passthrough();
      "axi": test_axi();
      "shaping": test_shaping();
      "credits": test_credits();
      "admission": test_admission();
      "reorder": test_reorder();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL test=%s with %0d errors", test_name, error_count);
    $finish;
  end

  // Stop a run that hangs
  initial begin : watchdog
    longint limit;
    limit = 100000;
    void'($value$plusargs("watchdog=%d", limit));
    while (core_cycle < limit) #1000.0;
    fail($sformatf("watchdog after %0d core cycles", limit));
    $display("BENCH FAIL test=%s watchdog", test_name);
    $finish;
  end

endmodule
