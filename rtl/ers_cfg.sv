// Configuration registers and counters

module ers_cfg
  import ers_pkg::*;
(
  input  logic cfg_clk,
  input  logic core_clk,
  input  logic slave_reset,
  input  logic register_reset,
  input  logic counter_reset,
  input  logic scan_en,

  // AXI4-Lite slave
  // Address bits [1:0] are ignored, and no writable field reaches above bit 15.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_awaddr,
  input  logic cfg_awvalid,
  output logic cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0] cfg_wstrb,
  input  logic cfg_wvalid,
  output logic cfg_wready,
  output logic [1:0] cfg_bresp,
  output logic cfg_bvalid,
  input  logic cfg_bready,
  input  logic [11:0] cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic cfg_arvalid,
  output logic cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0] cfg_rresp,
  output logic cfg_rvalid,
  input  logic cfg_rready,

  // Status from the core
  input  logic core_ready,
  input  logic current_epoch,
  input  logic resync_wait,
  input  logic init_done,

  // Counter events from the core
  input  logic count_admit,
  input  logic [2:0] count_admit_cls,
  input  logic count_drop,
  input  logic [2:0] count_drop_cls,
  input  logic count_sent,
  input  logic [2:0] count_sent_cls,
  input  logic count_late,
  input  logic [2:0] count_late_cls,
  input  logic count_skip,
  input  logic [2:0] count_skip_cls,
  input  logic [7:0] count_skip_count,
  input  logic count_rx_beat,
  input  logic count_tx_beat,

  // Configuration fields
  output logic [NUM_CLASSES-1:0] cfg_lossless,
  output logic [NUM_CLASSES*4-1:0] cfg_alpha_exp,
  output logic [NUM_CLASSES*16-1:0] cfg_quantum,
  output logic [NUM_CLASSES*16-1:0] cfg_rate,
  output logic [NUM_CLASSES*16-1:0] cfg_burst,
  output logic [NUM_CLASSES*10-1:0] cfg_init_grant,
  output logic [9:0] cfg_reserve,
  output logic [15:0] cfg_gap_timeout,
  output logic [15:0] cfg_flight_time
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam int WORD_BITS = 10;
  localparam int COUNTERS_PER_CLASS = 5;

  // Map a word address onto the register map
  typedef struct packed {
    logic reserve;
    logic gap_timeout;
    logic flight_time;
    logic class_register;
    logic [2:0] class_index;
    logic [2:0] offset;
  } setting_t;

  typedef struct packed {
    setting_t setting;
    logic id;
    logic status;
    logic counter;
    logic rx_beats;
    logic tx_beats;
  } decode_t;

  function automatic logic in_class_block(input logic [WORD_BITS-1:0] word, input logic [3:0] block);
    return (word[WORD_BITS-1:6] == block) & (int'(word[5:3]) < NUM_CLASSES) & (word[2:0] <= 3'd4);
  endfunction

  function automatic setting_t decode_setting(input logic [WORD_BITS-1:0] word);
    setting_t result;
    result.reserve = word == REG_RESERVE[11:2];
    result.gap_timeout = word == REG_GAP_TIMEOUT[11:2];
    result.flight_time = word == REG_FLIGHT_TIME[11:2];
    result.class_register = in_class_block(word, REG_CLASS_BASE[11:8]);
    result.class_index = word[5:3];
    result.offset = word[2:0];
    return result;
  endfunction

  function automatic decode_t decode_address(input logic [WORD_BITS-1:0] word);
    decode_t result;
    result.setting = decode_setting(word);
    result.id = word == REG_ID[11:2];
    result.status = word == REG_STATUS[11:2];
    result.counter = in_class_block(word, REG_COUNTER_BASE[11:8]);
    result.rx_beats = word == REG_RX_BEATS[11:2];
    result.tx_beats = word == REG_TX_BEATS[11:2];
    return result;
  endfunction

  // Configuration storage
  logic [9:0] reserve_value;
  logic [15:0] gap_timeout_value;
  logic [15:0] flight_time_value;
  logic class_lossless [CLASS_SLOTS];
  logic [3:0] class_alpha [CLASS_SLOTS];
  logic [15:0] class_quantum [CLASS_SLOTS];
  logic [15:0] class_rate [CLASS_SLOTS];
  logic [15:0] class_burst [CLASS_SLOTS];
  logic [9:0] class_init_grant [CLASS_SLOTS];

  // Counters
  logic [31:0] admitted_count [CLASS_SLOTS];
  logic [31:0] dropped_count [CLASS_SLOTS];
  logic [31:0] sent_count [CLASS_SLOTS];
  logic [31:0] late_count [CLASS_SLOTS];
  logic [31:0] skipped_count [CLASS_SLOTS];
  logic [31:0] rx_beat_count;
  logic [31:0] tx_beat_count;

  // Write channel
  // The write takes effect at the edge of the later of the AW and W handshakes. The cfg reset stays out of
  // write_go because it asserts between edges: a write whose handshakes end at the edge where the reset arrives
  // is carried out whole, as the ready outputs were still high for it, and only its response is lost.
  logic aw_handshake;
  logic w_handshake;
  logic aw_held;
  logic w_held;
  logic [WORD_BITS-1:0] aw_word_held;
  logic [15:0] w_data_held;
  logic [1:0] w_strb_held;
  logic [WORD_BITS-1:0] aw_word;
  logic [15:0] w_data;
  logic [1:0] w_strb;
  logic [15:0] write_mask;
  logic write_go;
  setting_t write_decode;
  logic write_allowed;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;

  assign aw_handshake = cfg_awvalid & cfg_awready;
  assign w_handshake = cfg_wvalid & cfg_wready;
  assign write_go = (aw_held | aw_handshake) & (w_held | w_handshake);

  // Take address and data from the pins at their handshake
  assign aw_word = aw_held ? aw_word_held : cfg_awaddr[11:2];
  assign w_data = w_held ? w_data_held : cfg_wdata[15:0];
  assign w_strb = w_held ? w_strb_held : cfg_wstrb[1:0];
  assign write_mask = {{8{w_strb[1]}}, {8{w_strb[0]}}};
  assign write_decode = decode_setting(aw_word);
  assign write_allowed = write_decode.reserve | write_decode.gap_timeout | write_decode.flight_time | write_decode.class_register;

  assign aw_held_next = (aw_held | aw_handshake) & ~write_go;
  assign w_held_next = (w_held | w_handshake) & ~write_go;
  assign bvalid_next = write_go | (cfg_bvalid & ~cfg_bready);

  always_ff @(posedge cfg_clk) begin
    if (slave_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= RESPONSE_OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      cfg_awready <= ~aw_held_next & ~bvalid_next;
      cfg_wready <= ~w_held_next & ~bvalid_next;
      cfg_bvalid <= bvalid_next;
      if (write_go) begin
        cfg_bresp <= write_allowed ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_handshake) begin
      aw_word_held <= cfg_awaddr[11:2];
    end
    if (w_handshake) begin
      w_data_held <= cfg_wdata[15:0];
      w_strb_held <= cfg_wstrb[1:0];
    end
  end

  // Gate the global registers
  logic global_write;
  logic global_clk;
  logic [9:0] reserve_written;
  logic [15:0] gap_timeout_written;
  logic [15:0] flight_time_written;

  assign global_write = write_go & (write_decode.reserve | write_decode.gap_timeout | write_decode.flight_time);
  assign reserve_written = (reserve_value & ~write_mask[9:0]) | (w_data[9:0] & write_mask[9:0]);
  assign gap_timeout_written = (gap_timeout_value & ~write_mask) | (w_data & write_mask);
  assign flight_time_written = (flight_time_value & ~write_mask) | (w_data & write_mask);

  ers_clock_gate u_global_gate (
    .clk(cfg_clk),
    .enable(global_write | register_reset),
    .scan_en(scan_en),
    .gated_clk(global_clk)
  );

  always_ff @(posedge global_clk) begin
    if (register_reset) begin
      reserve_value <= 10'd0;
      gap_timeout_value <= 16'd4096;
      flight_time_value <= 16'd1024;
    end else begin
      if (write_decode.reserve) begin
        reserve_value <= reserve_written;
      end
      if (write_decode.gap_timeout) begin
        gap_timeout_value <= gap_timeout_written;
      end
      if (write_decode.flight_time) begin
        flight_time_value <= flight_time_written;
      end
    end
  end

  // Gate the registers of each class
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic class_write;
    logic class_clk;
    logic lossless_written;
    logic [3:0] alpha_written;
    logic [15:0] quantum_written;
    logic [15:0] rate_written;
    logic [15:0] burst_written;
    logic [9:0] init_grant_written;

    logic lossless;
    logic [3:0] alpha;
    logic [15:0] quantum;
    logic [15:0] rate;
    logic [15:0] burst;
    logic [9:0] init_grant;

    assign class_write = write_go & write_decode.class_register & (write_decode.class_index == 3'(c));
    assign lossless_written = w_strb[0] ? w_data[0] : lossless;
    assign alpha_written = w_strb[0] ? w_data[7:4] : alpha;
    assign quantum_written = (quantum & ~write_mask) | (w_data & write_mask);
    assign rate_written = (rate & ~write_mask) | (w_data & write_mask);
    assign burst_written = (burst & ~write_mask) | (w_data & write_mask);
    assign init_grant_written = (init_grant & ~write_mask[9:0]) | (w_data[9:0] & write_mask[9:0]);

    ers_clock_gate u_class_gate (
      .clk(cfg_clk),
      .enable(class_write | register_reset),
      .scan_en(scan_en),
      .gated_clk(class_clk)
    );

    always_ff @(posedge class_clk) begin
      if (register_reset) begin
        lossless <= 1'b0;
        alpha <= 4'd6;
        quantum <= 16'd2048;
        rate <= 16'h2000;
        burst <= 16'd16384;
        init_grant <= 10'd144;
      end else begin
        case (write_decode.offset)
          CLASS_CTRL[4:2]: begin
            lossless <= lossless_written;
            alpha <= alpha_written;
          end
          CLASS_QUANTUM[4:2]: begin
            quantum <= quantum_written;
          end
          CLASS_RATE[4:2]: begin
            rate <= rate_written;
          end
          CLASS_BURST[4:2]: begin
            burst <= burst_written;
          end
          CLASS_INIT_GRANT[4:2]: begin
            init_grant <= init_grant_written;
          end
          default: begin
          end
        endcase
      end
    end

    assign class_lossless[c] = lossless;
    assign class_alpha[c] = alpha;
    assign class_quantum[c] = quantum;
    assign class_rate[c] = rate;
    assign class_burst[c] = burst;
    assign class_init_grant[c] = init_grant;

    // Drive the flat vectors
    // Exponents above 9 act as 9, so the datapath never sees them.
    assign cfg_lossless[c] = lossless;
    assign cfg_alpha_exp[c*4 +: 4] = (alpha > 4'd9) ? 4'd9 : alpha;
    assign cfg_quantum[c*16 +: 16] = quantum;
    assign cfg_rate[c*16 +: 16] = rate;
    assign cfg_burst[c*16 +: 16] = burst;
    assign cfg_init_grant[c*10 +: 10] = init_grant;
  end

  // Fill the read-out slots past the class count, whose addresses are unmapped
  for (genvar c = NUM_CLASSES; c < CLASS_SLOTS; c++) begin : g_unused
    assign class_lossless[c] = 1'b0;
    assign class_alpha[c] = '0;
    assign class_quantum[c] = '0;
    assign class_rate[c] = '0;
    assign class_burst[c] = '0;
    assign class_init_grant[c] = '0;
    assign admitted_count[c] = '0;
    assign dropped_count[c] = '0;
    assign sent_count[c] = '0;
    assign late_count[c] = '0;
    assign skipped_count[c] = '0;
  end

  // A reserve above the buffer size acts as the buffer size
  assign cfg_reserve = (reserve_value > 10'(TOTAL_UNITS)) ? 10'(TOTAL_UNITS) : reserve_value;
  assign cfg_gap_timeout = gap_timeout_value;
  assign cfg_flight_time = flight_time_value;

  // Register the counter events
  logic admit_event;
  logic drop_event;
  logic sent_event;
  logic late_event;
  logic skip_event;
  logic rx_beat_event;
  logic tx_beat_event;
  logic [2:0] admit_class;
  logic [2:0] drop_class;
  logic [2:0] sent_class;
  logic [2:0] late_class;
  logic [2:0] skip_class;
  logic [7:0] skip_amount;

  always_ff @(posedge core_clk) begin
    if (counter_reset) begin
      admit_event <= 1'b0;
      drop_event <= 1'b0;
      sent_event <= 1'b0;
      late_event <= 1'b0;
      skip_event <= 1'b0;
      rx_beat_event <= 1'b0;
      tx_beat_event <= 1'b0;
    end else begin
      admit_event <= count_admit;
      drop_event <= count_drop;
      sent_event <= count_sent;
      late_event <= count_late;
      skip_event <= count_skip;
      rx_beat_event <= count_rx_beat;
      tx_beat_event <= count_tx_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    admit_class <= count_admit_cls;
    drop_class <= count_drop_cls;
    sent_class <= count_sent_cls;
    late_class <= count_late_cls;
    skip_class <= count_skip_cls;
    skip_amount <= count_skip_count;
  end

  // Count per class on a gated clock
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_counter
    logic [COUNTERS_PER_CLASS-1:0] hit;
    logic counter_clk;

    logic [31:0] admitted;
    logic [31:0] dropped;
    logic [31:0] sent;
    logic [31:0] late;
    logic [31:0] skipped;

    assign hit[0] = admit_event & (admit_class == 3'(c));
    assign hit[1] = drop_event & (drop_class == 3'(c));
    assign hit[2] = sent_event & (sent_class == 3'(c));
    assign hit[3] = late_event & (late_class == 3'(c));
    assign hit[4] = skip_event & (skip_class == 3'(c));

    ers_clock_gate u_counter_gate (
      .clk(core_clk),
      .enable((|hit) | counter_reset),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (counter_reset) begin
        admitted <= '0;
        dropped <= '0;
        sent <= '0;
        late <= '0;
        skipped <= '0;
      end else begin
        if (hit[0]) begin
          admitted <= admitted + 1'b1;
        end
        if (hit[1]) begin
          dropped <= dropped + 1'b1;
        end
        if (hit[2]) begin
          sent <= sent + 1'b1;
        end
        if (hit[3]) begin
          late <= late + 1'b1;
        end
        if (hit[4]) begin
          skipped <= skipped + 32'(skip_amount);
        end
      end
    end

    assign admitted_count[c] = admitted;
    assign dropped_count[c] = dropped;
    assign sent_count[c] = sent;
    assign late_count[c] = late;
    assign skipped_count[c] = skipped;
  end

  // Count beats on a gated clock
  logic beat_clk;

  ers_clock_gate u_beat_gate (
    .clk(core_clk),
    .enable(rx_beat_event | tx_beat_event | counter_reset),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (counter_reset) begin
      rx_beat_count <= '0;
      tx_beat_count <= '0;
    end else begin
      if (rx_beat_event) begin
        rx_beat_count <= rx_beat_count + 1'b1;
      end
      if (tx_beat_event) begin
        tx_beat_count <= tx_beat_count + 1'b1;
      end
    end
  end

  // Read channel
  // The read data is taken at the AR handshake, before any write at that edge.
  logic ar_handshake;
  decode_t read_decode;
  logic [31:0] read_value;
  logic read_mapped;
  logic rvalid_next;

  assign ar_handshake = cfg_arvalid & cfg_arready;
  assign read_decode = decode_address(cfg_araddr[11:2]);

  // Select the read data
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_decode.id) begin
      read_value = ID_VALUE;
    end else if (read_decode.status) begin
      read_value = {28'd0, init_done, resync_wait, current_epoch, core_ready};
    end else if (read_decode.setting.reserve) begin
      read_value = 32'(reserve_value);
    end else if (read_decode.setting.gap_timeout) begin
      read_value = 32'(gap_timeout_value);
    end else if (read_decode.setting.flight_time) begin
      read_value = 32'(flight_time_value);
    end else if (read_decode.setting.class_register) begin
      case (read_decode.setting.offset)
        CLASS_CTRL[4:2]: read_value = {24'd0, class_alpha[read_decode.setting.class_index], 3'd0, class_lossless[read_decode.setting.class_index]};
        CLASS_QUANTUM[4:2]: read_value = 32'(class_quantum[read_decode.setting.class_index]);
        CLASS_RATE[4:2]: read_value = 32'(class_rate[read_decode.setting.class_index]);
        CLASS_BURST[4:2]: read_value = 32'(class_burst[read_decode.setting.class_index]);
        CLASS_INIT_GRANT[4:2]: read_value = 32'(class_init_grant[read_decode.setting.class_index]);
        default: read_value = '0;
      endcase
    end else if (read_decode.counter) begin
      case (read_decode.setting.offset)
        COUNT_ADMITTED[4:2]: read_value = admitted_count[read_decode.setting.class_index];
        COUNT_DROPPED[4:2]: read_value = dropped_count[read_decode.setting.class_index];
        COUNT_SENT[4:2]: read_value = sent_count[read_decode.setting.class_index];
        COUNT_LATE[4:2]: read_value = late_count[read_decode.setting.class_index];
        COUNT_SKIPPED[4:2]: read_value = skipped_count[read_decode.setting.class_index];
        default: read_value = '0;
      endcase
    end else if (read_decode.rx_beats) begin
      read_value = rx_beat_count;
    end else if (read_decode.tx_beats) begin
      read_value = tx_beat_count;
    end else begin
      read_mapped = 1'b0;
    end
  end

  assign rvalid_next = ar_handshake | (cfg_rvalid & ~cfg_rready);

  always_ff @(posedge cfg_clk) begin
    if (slave_reset) begin
      cfg_arready <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
      cfg_rresp <= RESPONSE_OKAY;
    end else begin
      cfg_arready <= ~rvalid_next;
      cfg_rvalid <= rvalid_next;
      if (ar_handshake) begin
        cfg_rdata <= read_value;
        cfg_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
    end
  end

endmodule
