// Resequencer window per source and class

module ers_resequencer
  import ers_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [15:0] cfg_gap_timeout,
  output logic core_ready,

  // Packet from ingress
  output logic sop_allow,
  input  logic sop_take,
  input  logic [SOURCE_BITS-1:0] sop_src,
  input  logic [CLASS_BITS-1:0] sop_cls,
  input  logic [SEQ_BITS-1:0] sop_seq,
  input  logic decision_stall,
  input  logic decision_valid,
  input  logic decision_admit,
  output logic late,
  input  logic eop_take,
  input  logic [UNIT_INDEX_BITS-1:0] packet_head,
  input  logic [UNIT_INDEX_BITS-1:0] packet_tail,
  input  logic [22:0] packet_tail_content,

  // Release batches to the link manager
  output logic batch_valid,
  output logic [CLASS_BITS-1:0] batch_class,
  output logic [9:0] batch_items,
  output logic [9:0] batch_direct,
  output logic [UNIT_INDEX_BITS-1:0] batch_head,
  output logic [UNIT_INDEX_BITS-1:0] batch_tail,
  output logic [22:0] batch_content,
  output logic [WINDOW*UNIT_INDEX_BITS-1:0] batch_tails,
  output logic [2:0] batch_base,
  input  logic batch_space,
  input  logic batch_space_two,
  output logic expiry_active,

  // Lost numbers
  output logic count_skip,
  output logic [CLASS_BITS-1:0] count_skip_cls,
  output logic [7:0] count_skip_count
);

  localparam int RECORDS = 256;
  localparam int RECORD_BITS = 128;
  localparam int NEAR = 18;
  localparam int SPAN = 10;

  // Memory access
  logic initialising;
  logic [7:0] init_address;
  logic memory_enable;
  logic memory_write;
  logic [7:0] memory_address;
  logic [RECORD_BITS-1:0] memory_write_data;
  logic [RECORD_BITS-1:0] memory_read_data;

  // Packet in progress
  logic in_packet;
  logic [7:0] record_index;
  logic [SEQ_BITS-1:0] packet_seq;
  logic admit_held;
  logic late_held;
  logic read_first;
  logic packet_read;
  logic [RECORD_BITS-1:0] record_held;
  logic packet_write;
  logic arrival_admit;

  // Gap expiry
  logic expiry_start;
  logic expiry_write;
  logic [7:0] expiry_index;
  logic [RECORDS-1:0] gap_pending;
  logic [1:0] gap_age [RECORDS];
  logic [RECORDS-1:0] gap_due;
  logic candidate_valid;
  logic [7:0] candidate;
  logic candidate_fresh;
  logic search_found;
  logic [7:0] search_index;
  logic [15:0] tick_count;
  logic tick;
  logic wrote_last;
  logic [7:0] wrote_index;
  logic wrote_earlier;
  logic [7:0] wrote_earlier_index;
  logic gap_write;
  logic [7:0] gap_index;
  logic gap_held;
  logic gap_restart;

  // Record update
  logic [RECORD_BITS-1:0] record;
  logic record_valid;
  logic [7:0] expected;
  logic [WINDOW-1:0] held_slot;
  logic [WINDOW-1:0] skip_slot;
  logic [UNIT_INDEX_BITS-1:0] tail_slot [WINDOW];
  logic [2:0] base_slot;
  logic [WINDOW-1:0] held;
  logic [WINDOW-1:0] skip;
  logic [UNIT_INDEX_BITS-1:0] tail [WINDOW];
  logic arrival;
  logic [7:0] seq_minus [NEAR];
  logic [7:0] expected_plus [SPAN+1];
  logic [NEAR-1:0] distance_is;
  logic [7:0] distance;
  logic far;
  logic behind;
  logic duplicate;
  logic [7:0] read_expected;
  logic [7:0] read_distance;
  logic [WINDOW-1:0] read_near_match;
  logic read_near;
  logic read_occupied;
  logic late_now;
  logic late_kept;
  logic [SPAN-1:0] present;
  logic [SPAN-1:0] forced;
  logic [SPAN-1:0] covered;
  logic [SPAN-1:0] prefix;
  logic [SPAN:0] first_gap;
  logic [7:0] near_expected;
  logic [WINDOW-1:0] passed;
  logic [WINDOW-1:0] passed_slot;
  logic [WINDOW-1:0] arrival_here;
  logic arrival_released;
  logic arrival_stays;
  logic [7:0] new_expected;
  logic [WINDOW-1:0] new_held;
  logic [WINDOW-1:0] new_skip;
  logic [UNIT_INDEX_BITS-1:0] new_tail [WINDOW];
  logic [WINDOW-1:0] released_held;
  logic [SPAN-1:0] released_arrival;
  logic [SPAN-1:0] lost_mask;
  logic expected_moved;
  logic record_write;
  logic memory_slot_write;
  logic written_pending;
  logic age_restart;
  logic [7:0] write_index;

  // Lost number counting
  logic lost_valid;
  logic lost_far;
  logic [SPAN-1:0] lost_mask_held;
  logic [7:0] lost_distance;
  logic [WINDOW-1:0] lost_occupied;
  logic [CLASS_BITS-1:0] lost_class;
  logic [7:0] lost_count;

  // Sweep every record after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      initialising <= 1'b1;
      init_address <= 8'd0;
    end else if (initialising) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        initialising <= 1'b0;
      end
    end
  end

  assign core_ready = ~initialising;

  // Track the packet between its SOP read and EOP write
  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      read_first <= 1'b0;
      packet_read <= 1'b0;
      expiry_write <= 1'b0;
    end else begin
      if (sop_take) begin
        in_packet <= 1'b1;
      end else if (eop_take) begin
        in_packet <= 1'b0;
      end
      read_first <= sop_take | expiry_start;
      packet_read <= sop_take;
      expiry_write <= expiry_start;
    end
  end

  always_ff @(posedge clk) begin
    if (sop_take) begin
      record_index <= {sop_src, sop_cls};
      packet_seq <= sop_seq;
    end
    if (expiry_start) begin
      expiry_index <= candidate;
    end
    if (packet_read) begin
      record_held <= memory_read_data;
    end
    if (decision_valid) begin
      admit_held <= decision_admit;
      late_held <= late;
    end
  end

  // Read at SOP or expiry start, write at EOP or expiry end
  assign record = read_first ? memory_read_data : record_held;
  assign arrival = ~expiry_write;
  assign arrival_admit = decision_valid ? decision_admit : admit_held;
  assign packet_write = eop_take & ~(decision_valid ? late : late_held);
  assign record_write = packet_write | expiry_write;
  assign memory_slot_write = eop_take | expiry_write;
  assign write_index = expiry_write ? expiry_index : record_index;

  // Drive the state memory
  // A late duplicate writes its record back unchanged, so the late flag steers data only and the controls stay early.
  always_comb begin
    memory_enable = initialising | memory_slot_write | sop_take | expiry_start;
    memory_write = initialising | memory_slot_write;
    if (initialising) begin
      memory_address = init_address;
    end else if (memory_slot_write) begin
      memory_address = write_index;
    end else if (sop_take) begin
      memory_address = {sop_src, sop_cls};
    end else begin
      memory_address = candidate;
    end
    memory_write_data = '0;
    if (~initialising & ~record_write) begin
      memory_write_data = record;
    end else if (~initialising) begin
      memory_write_data[0] = 1'b1;
      memory_write_data[8:1] = new_expected;
      memory_write_data[16:9] = new_held;
      memory_write_data[24:17] = new_skip;
      for (int slot = 0; slot < WINDOW; slot++) begin
        memory_write_data[25 + slot*UNIT_INDEX_BITS +: UNIT_INDEX_BITS] = new_tail[slot];
      end
    end
  end

  ers_sram #(
    .WORDS(RECORDS),
    .BITS(RECORD_BITS)
  ) u_reseq_state (
    .clk(clk),
    .scan_en(scan_en),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  // Unpack the record, whose window is kept by sequence number modulo eight
  assign record_valid = record[0];
  assign expected = record[8:1];
  assign held_slot = record[16:9];
  assign skip_slot = record[24:17];
  assign base_slot = expected[2:0] + 3'd1;

  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_unpack
    assign tail_slot[slot] = record[25 + slot*UNIT_INDEX_BITS +: UNIT_INDEX_BITS];
  end

  // Turn the window into sequence order from the expected number on
  always_comb begin
    for (int offset = 0; offset < WINDOW; offset++) begin
      held[offset] = held_slot[3'(base_slot + 3'(offset))];
      skip[offset] = skip_slot[3'(base_slot + 3'(offset))];
      tail[offset] = tail_slot[3'(base_slot + 3'(offset))];
    end
  end

  // Compare the expected number with the near offsets of the packet
  for (genvar offset = 0; offset < NEAR; offset++) begin : g_offset
    assign seq_minus[offset] = packet_seq - 8'(offset);
    assign distance_is[offset] = arrival & (expected == seq_minus[offset]);
  end

  for (genvar offset = 0; offset <= SPAN; offset++) begin : g_advance
    assign expected_plus[offset] = expected + 8'(offset);
  end

  assign distance = packet_seq - expected;
  assign behind = distance[7];
  assign far = arrival & ~behind & (distance >= 8'(NEAR));
  assign duplicate = |(distance_is[WINDOW:1] & (held | skip));

  // Judge a late duplicate straight from the memory output in the cycle after the SOP, and keep the flag
  // The held and skip bits of a number sit in its slot, seq mod 8, so no rotation by the expected number is needed.
  assign read_expected = memory_read_data[8:1];
  assign read_distance = packet_seq - read_expected;
  assign read_near = |(read_near_match);
  assign read_occupied = memory_read_data[9 + packet_seq[2:0]] | memory_read_data[17 + packet_seq[2:0]];
  assign late_now = memory_read_data[0] & (read_distance[7] | (read_near & read_occupied));

  for (genvar offset = 1; offset <= WINDOW; offset++) begin : g_near
    assign read_near_match[offset-1] = read_expected == seq_minus[offset];
  end

  always_ff @(posedge clk) begin
    if (packet_read) begin
      late_kept <= late_now;
    end
  end

  assign late = packet_read ? late_now : late_kept;

  // Mark the numbers that are present, and those the advance must pass
  always_comb begin
    present[0] = distance_is[0];
    for (int index = 1; index <= WINDOW; index++) begin
      present[index] = held[index-1] | skip[index-1] | distance_is[index];
    end
    present[SPAN-1] = distance_is[SPAN-1];
    for (int index = 0; index < SPAN; index++) begin
      if (arrival) begin
        forced[index] = far | |(distance_is >> (index + WINDOW + 1));
      end else begin
        forced[index] = 1'b1;
        for (int earlier = 1; earlier <= WINDOW; earlier++) begin
          if ((earlier <= index) & present[earlier]) begin
            forced[index] = 1'b0;
          end
        end
      end
    end
  end

  // Find the first number neither present nor passed
  assign covered = present | forced;

  always_comb begin
    logic run;
    run = 1'b1;
    for (int index = 0; index < SPAN; index++) begin
      first_gap[index] = run & ~covered[index];
      run = run & covered[index];
      prefix[index] = run;
    end
    first_gap[SPAN] = run;
  end

  // Clear passed slots and place a packet that stays
  always_comb begin
    near_expected = '0;
    for (int step = 0; step <= SPAN; step++) begin
      if (first_gap[step]) begin
        near_expected = near_expected | expected_plus[step];
      end
    end
    for (int offset = 0; offset < WINDOW; offset++) begin
      passed[offset] = far | prefix[offset+1];
    end
    for (int slot = 0; slot < WINDOW; slot++) begin
      passed_slot[slot] = passed[3'(3'(slot) - base_slot)];
      arrival_here[slot] = packet_seq[2:0] == 3'(slot);
    end
  end

  assign arrival_released = ~far & |(distance_is[SPAN-1:0] & prefix);
  assign arrival_stays = arrival & ~arrival_released;

  // Choose the new record
  always_comb begin
    if (~record_valid) begin
      new_expected = packet_seq + 8'd1;
      new_held = '0;
      new_skip = '0;
    end else begin
      new_expected = far ? seq_minus[WINDOW] : near_expected;
      new_held = (held_slot & ~passed_slot) | (arrival_here & {WINDOW{arrival_stays & arrival_admit}});
      new_skip = (skip_slot & ~passed_slot) | (arrival_here & {WINDOW{arrival_stays & ~arrival_admit}});
    end
    for (int slot = 0; slot < WINDOW; slot++) begin
      if (arrival & ~distance_is[0] & arrival_here[slot]) begin
        new_tail[slot] = packet_tail;
      end else begin
        new_tail[slot] = tail_slot[slot];
      end
    end
  end

  // List the releases in sequence order
  always_comb begin
    if (~record_valid) begin
      released_held = '0;
      released_arrival = {{(SPAN-1){1'b0}}, arrival_admit};
      lost_mask = '0;
      expected_moved = 1'b1;
    end else if (far) begin
      released_held = held;
      released_arrival = '0;
      lost_mask = '0;
      expected_moved = 1'b1;
    end else begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        released_held[slot] = held[slot] & prefix[slot+1];
      end
      released_arrival = distance_is[SPAN-1:0] & prefix & {SPAN{arrival_admit}};
      lost_mask = prefix & ~present;
      expected_moved = ~first_gap[0];
    end
  end

  // Hand the releases to the link manager, with the tails in slot order and the slot of the first
  always_ff @(posedge clk) begin
    if (reset) begin
      batch_valid <= 1'b0;
    end else begin
      batch_valid <= record_write & ((|released_held) | (|released_arrival));
    end
  end

  always_ff @(posedge clk) begin
    if (memory_slot_write) begin
      batch_class <= write_index[CLASS_BITS-1:0];
      batch_items <= {released_arrival[SPAN-1], released_held | released_arrival[WINDOW:1], released_arrival[0]};
      batch_direct <= released_arrival;
      batch_head <= packet_head;
      batch_tail <= packet_tail;
      batch_content <= packet_tail_content;
      batch_base <= base_slot;
      for (int slot = 0; slot < WINDOW; slot++) begin
        batch_tails[slot*UNIT_INDEX_BITS +: UNIT_INDEX_BITS] <= tail_slot[slot];
      end
    end
  end

  // Restart the age when the expected number moves
  assign written_pending = |memory_write_data[16:9];
  assign age_restart = record_write & expected_moved;

  // Apply each write to the gap ages a cycle later, off the memory output
  always_ff @(posedge clk) begin
    if (reset) begin
      gap_write <= 1'b0;
    end else begin
      gap_write <= memory_slot_write;
    end
  end

  always_ff @(posedge clk) begin
    gap_index <= write_index;
    gap_held <= written_pending;
    gap_restart <= age_restart;
  end

  // Keep the gap age of every record in flops
  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= 16'd0;
      tick <= 1'b0;
    end else if (cfg_gap_timeout == 16'd0) begin
      tick_count <= 16'd0;
      tick <= 1'b0;
    end else if (tick_count >= cfg_gap_timeout - 16'd1) begin
      tick_count <= 16'd0;
      tick <= 1'b1;
    end else begin
      tick_count <= tick_count + 16'd1;
      tick <= 1'b0;
    end
  end

  // Records of the classes above the class count are never written, so they get no age
  for (genvar index = 0; index < RECORDS; index++) begin : g_age
    if ((index % 8) < NUM_CLASSES) begin : g_used
      always_ff @(posedge clk) begin
        if (reset) begin
          gap_pending[index] <= 1'b0;
          gap_age[index] <= 2'd0;
        end else if (gap_write & (gap_index == index)) begin
          gap_pending[index] <= gap_held;
          if (gap_restart | ~gap_pending[index]) begin
            gap_age[index] <= 2'd0;
          end
        end else if (tick & gap_pending[index] & (gap_age[index] != 2'd3)) begin
          gap_age[index] <= gap_age[index] + 2'd1;
        end
      end
    end else begin : g_unused
      assign gap_pending[index] = 1'b0;
      assign gap_age[index] = 2'd0;
    end

    assign gap_due[index] = gap_pending[index] & (gap_age[index] == 2'd3) & ~(in_packet & (record_index == index));
  end

  // Find the next expired record one cycle ahead
  function automatic logic [1:0] first_of_four(input logic [3:0] bits);
    if (bits[0]) begin
      first_of_four = 2'd0;
    end else if (bits[1]) begin
      first_of_four = 2'd1;
    end else if (bits[2]) begin
      first_of_four = 2'd2;
    end else begin
      first_of_four = 2'd3;
    end
  endfunction

  function automatic logic [3:0] first_of_sixteen(input logic [15:0] bits);
    logic [3:0] group_any;
    logic [1:0] group_first [4];
    logic [1:0] group;
    for (int index = 0; index < 4; index++) begin
      group_any[index] = |bits[index*4 +: 4];
      group_first[index] = first_of_four(bits[index*4 +: 4]);
    end
    group = first_of_four(group_any);
    first_of_sixteen = {group, group_first[group]};
  endfunction

  logic [15:0] due_any;
  logic [3:0] due_first [16];
  logic [3:0] due_group;

  for (genvar group = 0; group < 16; group++) begin : g_due
    assign due_any[group] = |gap_due[group*16 +: 16];
    assign due_first[group] = first_of_sixteen(gap_due[group*16 +: 16]);
  end

  assign due_group = first_of_sixteen(due_any);
  assign search_found = |due_any;
  assign search_index = {due_group, due_first[due_group]};

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate <= 8'd0;
      wrote_last <= 1'b0;
      wrote_index <= 8'd0;
      wrote_earlier <= 1'b0;
      wrote_earlier_index <= 8'd0;
    end else begin
      candidate_valid <= search_found;
      candidate <= search_index;
      wrote_last <= record_write;
      wrote_index <= write_index;
      wrote_earlier <= wrote_last;
      wrote_earlier_index <= wrote_index;
    end
  end

  // Steal two memory cycles for an expiry
  // An expiry may also run while a packet waits for room, on another VC, so held packets can still free units.
  // The ages follow a record write two cycles late, so a candidate written in either of the last two cycles waits.
  assign candidate_fresh = ~(wrote_last & (wrote_index == candidate)) & ~(wrote_earlier & (wrote_earlier_index == candidate));
  assign expiry_start = core_ready & candidate_valid & ~expiry_write & batch_space & candidate_fresh & (~in_packet | (decision_stall & batch_space_two & (candidate != record_index)));
  assign expiry_active = expiry_start | expiry_write;
  assign sop_allow = core_ready & ~in_packet & ~expiry_active & batch_space;

  // Count the lost numbers of each record write in one event
  always_ff @(posedge clk) begin
    if (reset) begin
      lost_valid <= 1'b0;
    end else begin
      lost_valid <= record_write & record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_slot_write) begin
      lost_far <= far;
      lost_mask_held <= lost_mask;
      lost_distance <= distance;
      lost_occupied <= held | skip;
      lost_class <= write_index[CLASS_BITS-1:0];
    end
  end

  always_comb begin
    lost_count = '0;
    if (lost_far) begin
      lost_count = lost_distance - 8'(WINDOW);
      for (int slot = 0; slot < WINDOW; slot++) begin
        lost_count = lost_count - {7'd0, lost_occupied[slot]};
      end
    end else begin
      for (int index = 0; index < SPAN; index++) begin
        lost_count = lost_count + {7'd0, lost_mask_held[index]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_skip <= 1'b0;
    end else begin
      count_skip <= lost_valid & (lost_count != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    count_skip_cls <= lost_class;
    count_skip_count <= lost_count;
  end

endmodule
