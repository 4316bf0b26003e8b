// Ingress beats and unit packing

module ers_ingress
  import ers_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic core_ready,

  // Reassembly input
  input  logic [BEAT_BITS-1:0] rx_data,
  input  logic rx_sop,
  input  logic rx_eop,
  input  logic [SOURCE_BITS-1:0] rx_src,
  input  logic [CLASS_BITS-1:0] rx_cls,
  input  logic [SEQ_BITS-1:0] rx_seq,
  input  logic [LENGTH_BITS-1:0] rx_len,
  input  logic rx_epoch,
  input  logic rx_valid,
  output logic rx_ready,

  // Packet start
  input  logic sop_allow,
  input  logic beat_hold,
  input  logic ready_hold,
  input  logic [SOURCE_BITS+CLASS_BITS-1:0] expiry_candidate,
  output logic candidate_arriving,
  output logic sop_take,
  output logic [SOURCE_BITS-1:0] sop_src,
  output logic [CLASS_BITS-1:0] sop_cls,
  output logic [SEQ_BITS-1:0] sop_seq,
  output logic [LENGTH_BITS-1:0] sop_len,
  output logic sop_epoch,

  // Admission decision
  input  logic decision_stall,
  input  logic decision_valid,
  input  logic decision_keep,
  input  logic [7:0] packet_units,
  input  logic packet_epoch,
  input  logic packet_lossless,

  // Packet end
  output logic eop_take,
  output logic [UNIT_INDEX_BITS-1:0] packet_head,
  output logic [UNIT_INDEX_BITS-1:0] packet_tail,
  output logic [22:0] packet_tail_content,
  output logic packet_end,

  // Unit allocation
  output logic alloc_follow,
  output logic [CLASS_BITS-1:0] alloc_class,
  output logic alloc_previous_bank,
  output logic alloc_commit,
  input  logic [UNIT_INDEX_BITS-1:0] alloc_index,

  // Units to the buffer
  output logic push_valid,
  output logic [UNIT_BITS-1:0] push_data,
  output logic [UNIT_INDEX_BITS-1:0] push_index,
  output logic [31:0] push_link,
  output logic push_last,
  input  logic push_ready,

  // Counter event
  output logic count_rx_beat
);

  localparam int TAG_BITS = 2 + SOURCE_BITS + CLASS_BITS + SEQ_BITS + LENGTH_BITS + 1;

  // Input FIFO of two beats at the pins
  logic [1:0] beat_count;
  logic beat_write_pointer;
  logic beat_read_pointer;
  logic [1:0] beat_load;
  logic [1:0] beat_clk;
  logic [BEAT_BITS-1:0] beat_data [2];
  logic [TAG_BITS-1:0] beat_tags [2];
  logic rx_fire;
  logic head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic head_sop;
  logic head_eop;
  logic [SOURCE_BITS-1:0] head_src;
  logic [CLASS_BITS-1:0] head_cls;
  logic [SEQ_BITS-1:0] head_seq;
  logic [LENGTH_BITS-1:0] head_len;
  logic head_epoch;
  logic take;
  logic [1:0] beat_count_next;
  logic [1:0] beat_stored;
  logic [1:0] stored_match;
  logic pins_match;

  // Packet state
  logic class_valid;
  logic in_packet;
  logic discard;
  logic waiting;
  logic keep;
  logic [SOURCE_BITS-1:0] packet_source;
  logic [CLASS_BITS-1:0] packet_class;
  logic [LENGTH_BITS-1:0] packet_length;
  logic [UNIT_INDEX_BITS-1:0] head_index;
  logic [UNIT_INDEX_BITS-1:0] unit_index;
  logic [7:0] assembling_number;

  // Unit register, packed in place
  logic high_half;
  logic [1:0] half_load;
  logic [1:0] half_clk;
  logic [UNIT_BITS-1:0] unit_data;
  logic unit_full;
  logic unit_last;
  logic [7:0] unit_number;
  logic unit_blocked;
  logic push_fire;
  logic complete;
  logic decision_alloc;
  logic follow_alloc;
  logic [UNIT_INDEX_BITS-1:0] next_index;

  // Accept beats while the FIFO has room
  assign rx_fire = rx_valid & rx_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_beat
    assign beat_load[entry] = rx_fire & (beat_write_pointer == entry);

    ers_clock_gate u_beat_gate (
      .clk(clk),
      .enable(beat_load[entry]),
      .scan_en(scan_en),
      .gated_clk(beat_clk[entry])
    );

    logic [BEAT_BITS-1:0] stored_data;
    logic [TAG_BITS-1:0] stored_tags;

    always_ff @(posedge beat_clk[entry]) begin
      stored_data <= rx_data;
      stored_tags <= {rx_sop, rx_eop, rx_src, rx_cls, rx_seq, rx_len, rx_epoch};
    end

    assign beat_data[entry] = stored_data;
    assign beat_tags[entry] = stored_tags;
  end

  assign head_valid = beat_count != 2'd0;
  assign head_data = beat_data[beat_read_pointer];
  assign {head_sop, head_eop, head_src, head_cls, head_seq, head_len, head_epoch} = beat_tags[beat_read_pointer];
  assign beat_count_next = beat_count + {1'b0, rx_fire} - {1'b0, take};

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 2'd0;
      beat_write_pointer <= 1'b0;
      beat_read_pointer <= 1'b0;
      rx_ready <= 1'b0;
      count_rx_beat <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      if (rx_fire) begin
        beat_write_pointer <= ~beat_write_pointer;
      end
      if (take) begin
        beat_read_pointer <= ~beat_read_pointer;
      end
      rx_ready <= core_ready & (beat_count_next != 2'd2) & ~ready_hold;
      count_rx_beat <= rx_fire;
    end
  end

  // Flag an SOP of the expiry candidate that has passed the pins but not yet read its record
  for (genvar entry = 0; entry < 2; entry++) begin : g_match
    assign beat_stored[entry] = (beat_count == 2'd2) | ((beat_count == 2'd1) & (beat_read_pointer == entry));
    assign stored_match[entry] = beat_stored[entry] & beat_tags[entry][TAG_BITS-1] & (beat_tags[entry][TAG_BITS-3 -: SOURCE_BITS+CLASS_BITS] == expiry_candidate);
  end

  assign pins_match = rx_fire & rx_sop & ({rx_src, rx_cls} == expiry_candidate);
  assign candidate_arriving = pins_match | (|stored_match);

  // Take a beat when its packet step allows it
  assign push_valid = unit_full & keep;
  assign push_fire = push_valid & push_ready;
  assign unit_blocked = push_valid & ~push_ready;

  always_comb begin
    if (~in_packet) begin
      take = head_valid & (~head_sop | (sop_allow & ~unit_blocked));
    end else if (waiting) begin
      take = head_valid & ~decision_stall & ~beat_hold & ~unit_blocked;
    end else begin
      take = head_valid & ~beat_hold & ~unit_blocked;
    end
  end

  // Discard a packet of a class above the class count without telling admission or the resequencer
  assign class_valid = int'(head_cls) < NUM_CLASSES;
  assign sop_take = take & ~in_packet & head_sop & class_valid;
  assign eop_take = take & in_packet & head_eop & ~discard;
  assign sop_src = head_src;
  assign sop_cls = head_cls;
  assign sop_seq = head_seq;
  assign sop_len = head_len;
  assign sop_epoch = head_epoch;
  assign complete = take & in_packet & ~discard & (high_half | head_eop);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
      waiting <= 1'b0;
      keep <= 1'b0;
    end else begin
      if (take & ~in_packet & head_sop) begin
        in_packet <= 1'b1;
        discard <= ~class_valid;
      end else if (take & in_packet & head_eop) begin
        in_packet <= 1'b0;
        discard <= 1'b0;
      end
      if (sop_take) begin
        waiting <= 1'b1;
      end else if (decision_valid) begin
        waiting <= 1'b0;
      end
      if (decision_valid) begin
        keep <= decision_keep;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sop_take) begin
      packet_source <= head_src;
      packet_class <= head_cls;
      packet_length <= head_len;
    end
  end

  // Pack two beats into the unit register
  always_ff @(posedge clk) begin
    if (reset) begin
      high_half <= 1'b0;
      unit_full <= 1'b0;
    end else begin
      if (sop_take) begin
        high_half <= 1'b1;
      end else if (take & in_packet) begin
        high_half <= ~high_half & ~head_eop;
      end
      if (complete) begin
        unit_full <= 1'b1;
      end else if (push_fire | (unit_full & ~keep)) begin
        unit_full <= 1'b0;
      end
    end
  end

  assign half_load[0] = take & ~high_half & (sop_take | (in_packet & ~discard));
  assign half_load[1] = take & high_half & in_packet & ~discard;

  for (genvar half = 0; half < 2; half++) begin : g_half
    ers_clock_gate u_half_gate (
      .clk(clk),
      .enable(half_load[half]),
      .scan_en(scan_en),
      .gated_clk(half_clk[half])
    );

    logic [BEAT_BITS-1:0] stored_beat;

    always_ff @(posedge half_clk[half]) begin
      stored_beat <= head_data;
    end

    assign unit_data[half*BEAT_BITS +: BEAT_BITS] = stored_beat;
  end

  always_ff @(posedge clk) begin
    if (sop_take) begin
      assembling_number <= 8'd0;
    end else if (complete) begin
      assembling_number <= assembling_number + 8'd1;
    end
    if (complete) begin
      unit_last <= head_eop;
      unit_number <= assembling_number;
    end
  end

  // Allocate the head at the decision and each next unit at a push
  assign decision_alloc = decision_valid;
  assign follow_alloc = push_fire & ~unit_last;
  assign alloc_follow = ~decision_alloc;
  assign alloc_class = packet_class;
  assign alloc_previous_bank = unit_index[UNIT_INDEX_BITS-1];
  assign alloc_commit = (decision_alloc & decision_keep) | follow_alloc;

  always_ff @(posedge clk) begin
    if (alloc_commit) begin
      unit_index <= alloc_index;
    end
    if (decision_alloc) begin
      head_index <= alloc_index;
    end
  end

  // Build the link entry of the pushed unit
  // A head entry also flags a packet of more than one unit, so the drain need not compare the length.
  assign next_index = unit_last ? '0 : alloc_index;
  assign push_data = unit_data;
  assign push_index = unit_index;
  assign push_last = unit_last;

  // Point the last entry of a longer packet back to its head
  // The entry is read only when a held packet is released, and the append that follows rewrites it.
  always_comb begin
    if (unit_number == 8'd0) begin
      push_link = {1'b0, packet_length > 14'(UNIT_BYTES), packet_lossless, packet_epoch, packet_source, packet_length, next_index};
    end else if (unit_last) begin
      push_link = {1'b1, 13'd0, head_index, 9'd0};
    end else begin
      push_link = {23'd0, next_index};
    end
  end

  // Describe the packet at its EOP
  assign packet_head = decision_alloc ? alloc_index : head_index;
  assign packet_tail = (decision_alloc | follow_alloc) ? alloc_index : unit_index;
  assign packet_end = eop_take & (decision_valid ? decision_keep : keep);

  assign packet_tail_content = (packet_units == 8'd1) ? {2'd0, packet_lossless, packet_epoch, packet_source, packet_length} : '0;

  // Check that allocations never meet
  assert property (@(posedge clk) disable iff (reset) ~(decision_alloc & follow_alloc));

endmodule
