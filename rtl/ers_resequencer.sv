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
  output logic batch_has_tails,
  output logic [UNIT_INDEX_BITS-1:0] batch_head,
  output logic [UNIT_INDEX_BITS-1:0] batch_tail,
  output logic [22:0] batch_content,
  output logic [WINDOW*UNIT_INDEX_BITS-1:0] batch_tails,
  output logic [2:0] batch_base,
  input  logic batch_space,
  input  logic batch_space_two,
  output logic expiry_active,

  // Expiry against the beats at the pins
  output logic [7:0] expiry_candidate,
  input  logic candidate_arriving,
  output logic ready_hold,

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
  logic [15:0] record_group;
  logic [15:0] record_member;
  logic [SEQ_BITS-1:0] packet_seq;
  logic admit_held;
  logic late_held;
  logic read_first;
  logic packet_read;
  logic [RECORD_BITS-1:0] record_held;
  logic arrival_late;
  logic arrival_admit;

  // Gap expiry
  logic expiry_decide;
  logic expiry_wait;
  logic expiry_start;
  logic expiry_write;
  logic [7:0] expiry_index;
  logic [7:0] expiry_write_index;
  logic [RECORDS-1:0] gap_pending;
  logic [1:0] gap_age [RECORDS];
  logic [RECORDS-1:0] gap_due;
  logic candidate_valid;
  logic [7:0] candidate;
  logic [15:0] candidate_group;
  logic [15:0] candidate_member;
  logic candidate_fresh;
  logic search_found;
  logic [7:0] search_index;
  logic [15:0] tick_count;
  logic tick;
  logic wrote_last;
  logic [7:0] wrote_index;
  logic wrote_earlier;
  logic [7:0] wrote_earlier_index;
  logic wrote_earliest;
  logic [7:0] wrote_earliest_index;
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
  logic [WINDOW-1:0] occupied_slot;
  logic [UNIT_INDEX_BITS-1:0] tail_slot [WINDOW];
  logic [2:0] base_slot;
  logic arrival;
  logic [7:0] read_expected;
  logic behind_top;
  logic [6:0] behind_low;
  logic [4:0] near_high;
  logic [4:0] near_next_high;
  logic [2:0] near_low;
  logic [WINDOW-1:0] arrival_slot;
  logic read_behind;
  logic read_near;
  logic read_occupied;
  logic late_now;
  logic late_kept;

  // Arrival update
  logic [7:0] seq_minus [NEAR];
  logic [7:0] seq_plus [1:WINDOW+1];
  logic [NEAR-1:0] distance_is;
  logic [7:0] distance;
  logic far;
  logic in_order;
  logic ahead;
  logic overflow;
  logic [WINDOW-1:0] occupied_from_seq;
  logic [WINDOW+1:0] order_gap;
  logic [WINDOW-1:0] order_passed;
  logic [WINDOW-1:0] window_kept;
  logic [WINDOW+1:0] overflow_gap;
  logic [WINDOW-1:0] overflow_passed;
  logic arrival_moves;
  logic arrival_stays;
  logic arrival_first;
  logic arrival_last;
  logic [7:0] arrival_expected;
  logic [WINDOW-1:0] passed_from_seq;
  logic [WINDOW-1:0] arrival_passed_slot;

  // Expiry update
  logic [SPAN-1:0] present;
  logic [7:0] expected_plus [SPAN+1];
  logic [SPAN:0] expiry_gap;
  logic [SPAN-1:0] expiry_prefix;
  logic [7:0] expiry_expected;
  logic [WINDOW-1:0] expiry_passed_slot;

  // New record
  logic [WINDOW-1:0] passed_slot;
  logic [WINDOW-1:0] arrival_here;
  logic [7:0] new_expected;
  logic [WINDOW-1:0] new_held;
  logic [WINDOW-1:0] new_skip;
  logic [UNIT_INDEX_BITS-1:0] new_tail [WINDOW];
  logic [WINDOW-1:0] released_slot;
  logic released_first;
  logic released_last;
  logic expected_moved;
  logic memory_slot_write;
  logic written_pending;
  logic age_restart;
  logic [7:0] write_index;

  // Lost number counting
  logic lost_valid;
  logic lost_by_distance;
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
      expiry_wait <= 1'b0;
      expiry_start <= 1'b0;
      expiry_write <= 1'b0;
    end else begin
      if (sop_take) begin
        in_packet <= 1'b1;
      end else if (eop_take) begin
        in_packet <= 1'b0;
      end
      read_first <= sop_take | expiry_start;
      packet_read <= sop_take;
      expiry_wait <= expiry_decide;
      expiry_start <= expiry_wait;
      expiry_write <= expiry_start;
    end
  end

  // Keep the record in decoded form too, split in groups of sixteen, for the expiry search
  always_ff @(posedge clk) begin
    if (sop_take) begin
      record_index <= {sop_src, sop_cls};
      record_group <= 16'd1 << sop_src[4:1];
      record_member <= 16'd1 << {sop_src[0], sop_cls};
      packet_seq <= sop_seq;
    end
    if (expiry_decide) begin
      expiry_index <= candidate;
    end
    if (expiry_start) begin
      expiry_write_index <= expiry_index;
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
  assign arrival_late = decision_valid ? late : late_held;
  assign memory_slot_write = eop_take | expiry_write;
  assign write_index = expiry_write ? expiry_write_index : record_index;

  // Drive the state memory
  // A late duplicate writes its record back unchanged. Its arrival moves nothing, so the late flag only keeps it
  // out of its own slot, and the controls and the choice of the written word stay clear of the flag.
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
      memory_address = expiry_index;
    end
    memory_write_data = '0;
    if (~initialising) begin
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
  assign occupied_slot = held_slot | skip_slot;
  assign base_slot = expected[2:0] + 3'd1;

  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_unpack
    assign tail_slot[slot] = record[25 + slot*UNIT_INDEX_BITS +: UNIT_INDEX_BITS];
  end

  // Judge a late duplicate straight from the memory output in the cycle after the SOP, and keep the flag
  // The bounds are prepared at the SOP, so the memory output meets only short compares. The packet is behind
  // when E - (s + 1) mod 256 is below 128, and near when E - (s - 8) mod 256 is below 8. The held and skip
  // bits of a number sit in its slot (s mod 8), so no rotation by E is needed.
  always_ff @(posedge clk) begin
    if (sop_take) begin
      {behind_top, behind_low} <= sop_seq + 8'd1;
      {near_high, near_low} <= sop_seq - 8'(WINDOW);
      near_next_high <= sop_seq[7:3];
      arrival_slot <= WINDOW'(1) << sop_seq[2:0];
    end
  end

  assign read_expected = memory_read_data[8:1];
  assign read_behind = ~(read_expected[7] ^ behind_top ^ (read_expected[6:0] < behind_low));
  assign read_near = ((read_expected[7:3] == near_high) & (read_expected[2:0] >= near_low)) | ((read_expected[7:3] == near_next_high) & (read_expected[2:0] < near_low));
  assign read_occupied = |((memory_read_data[16:9] | memory_read_data[24:17]) & arrival_slot);
  assign late_now = memory_read_data[0] & (read_behind | (read_near & read_occupied));

  always_ff @(posedge clk) begin
    if (packet_read) begin
      late_kept <= late_now;
    end
  end

  assign late = packet_read ? late_now : late_kept;

  // Update the record for an arrival
  // The packet's number s is known a cycle ahead, so the window is read from its slot on and every new
  // expected number is s plus a constant. The expected number E from the memory only meets compares.
  for (genvar offset = 0; offset < NEAR; offset++) begin : g_minus
    assign seq_minus[offset] = packet_seq - 8'(offset);
    assign distance_is[offset] = expected == seq_minus[offset];
  end

  for (genvar offset = 1; offset <= WINDOW + 1; offset++) begin : g_plus
    assign seq_plus[offset] = packet_seq + 8'(offset);
  end

  assign distance = packet_seq - expected;
  assign far = ~distance[7] & (distance >= 8'(NEAR));
  assign in_order = distance_is[0];
  assign ahead = |distance_is[WINDOW:1];
  assign overflow = |distance_is[NEAR-1:WINDOW+1];

  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      occupied_from_seq[position] = occupied_slot[3'(packet_seq[2:0] + 3'(position))];
    end
  end

  // Pass the covered numbers after s for a packet in order
  always_comb begin
    logic run;
    run = 1'b1;
    for (int step = 1; step <= WINDOW; step++) begin
      order_gap[step] = run & ~occupied_from_seq[step % WINDOW];
      run = run & occupied_from_seq[step % WINDOW];
      order_passed[step % WINDOW] = run;
    end
    order_gap[WINDOW+1] = run;
    order_gap[0] = 1'b0;
  end

  // Move E to s - 8 on an overflow of 9 to 17, past the older numbers, then on over the covered ones up to s
  always_comb begin
    logic run;
    for (int position = 0; position < WINDOW; position++) begin
      window_kept[position] = 1'b0;
      for (int step = WINDOW + 1; step < NEAR; step++) begin
        if (step <= 2 * WINDOW - position) begin
          window_kept[position] = window_kept[position] | distance_is[step];
        end
      end
    end
    run = 1'b1;
    for (int position = 0; position < WINDOW; position++) begin
      overflow_gap[position] = run & ~(window_kept[position] & occupied_from_seq[position]);
      run = run & window_kept[position] & occupied_from_seq[position];
      overflow_passed[position] = ~window_kept[position] | run;
    end
    overflow_gap[WINDOW] = 1'b0;
    overflow_gap[WINDOW+1] = run;
  end

  // Choose what an arrival does
  assign arrival_moves = ~record_valid | (~arrival_late & (in_order | overflow | far));
  assign arrival_stays = record_valid & ~arrival_late & (ahead | (overflow & ~overflow_gap[WINDOW+1]) | far);
  assign arrival_first = ~record_valid | (~arrival_late & in_order);
  assign arrival_last = record_valid & ~arrival_late & overflow & overflow_gap[WINDOW+1];

  always_comb begin
    arrival_expected = '0;
    if (~record_valid) begin
      arrival_expected = seq_plus[1];
    end else if (arrival_late | ahead) begin
      arrival_expected = expected;
    end else if (far) begin
      arrival_expected = seq_minus[WINDOW];
    end else begin
      for (int step = 1; step <= WINDOW + 1; step++) begin
        if (in_order & order_gap[step]) begin
          arrival_expected = arrival_expected | seq_plus[step];
        end
      end
      for (int position = 0; position <= WINDOW; position++) begin
        if (overflow & overflow_gap[position]) begin
          arrival_expected = arrival_expected | seq_minus[WINDOW - position];
        end
      end
      if (overflow & overflow_gap[WINDOW+1]) begin
        arrival_expected = arrival_expected | seq_plus[1];
      end
    end
  end

  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      passed_from_seq[position] = record_valid & ~arrival_late & (far | (in_order & order_passed[position]) | (overflow & overflow_passed[position]));
    end
    for (int slot = 0; slot < WINDOW; slot++) begin
      arrival_passed_slot[slot] = passed_from_seq[3'(3'(slot) - packet_seq[2:0])];
    end
  end

  // Update the record for an expiry
  // E and the numbers up to the first held or marked one are lost, and the run after it is passed.
  always_comb begin
    for (int offset = 0; offset < WINDOW; offset++) begin
      present[offset + 1] = occupied_slot[3'(base_slot + 3'(offset))];
    end
    present[0] = 1'b0;
    present[SPAN-1] = 1'b0;
  end

  for (genvar offset = 0; offset <= SPAN; offset++) begin : g_advance
    assign expected_plus[offset] = expected + 8'(offset);
  end

  always_comb begin
    logic run;
    logic seen;
    run = 1'b1;
    seen = 1'b0;
    for (int index = 0; index < SPAN; index++) begin
      seen = seen | present[index];
      expiry_gap[index] = run & ~(present[index] | ~seen);
      run = run & (present[index] | ~seen);
      expiry_prefix[index] = run;
    end
    expiry_gap[SPAN] = run;
  end

  always_comb begin
    expiry_expected = '0;
    for (int step = 0; step <= SPAN; step++) begin
      if (expiry_gap[step]) begin
        expiry_expected = expiry_expected | expected_plus[step];
      end
    end
    for (int slot = 0; slot < WINDOW; slot++) begin
      expiry_passed_slot[slot] = expiry_prefix[3'(3'(slot) - base_slot) + 1];
    end
  end

  // Choose the new record
  assign passed_slot = expiry_write ? expiry_passed_slot : arrival_passed_slot;
  assign arrival_here = arrival_slot;

  always_comb begin
    if (~record_valid) begin
      new_expected = seq_plus[1];
      new_held = '0;
      new_skip = '0;
    end else begin
      new_expected = expiry_write ? expiry_expected : arrival_expected;
      new_held = (held_slot & ~passed_slot) | (arrival_here & {WINDOW{arrival & arrival_stays & arrival_admit}});
      new_skip = (skip_slot & ~passed_slot) | (arrival_here & {WINDOW{arrival & arrival_stays & ~arrival_admit}});
    end
    for (int slot = 0; slot < WINDOW; slot++) begin
      if (arrival & arrival_stays & arrival_here[slot]) begin
        new_tail[slot] = packet_tail;
      end else begin
        new_tail[slot] = tail_slot[slot];
      end
    end
  end

  // List the releases, the held ones by slot
  assign released_slot = record_valid ? held_slot & passed_slot : '0;
  assign released_first = arrival & arrival_first & arrival_admit;
  assign released_last = arrival & arrival_last & arrival_admit;
  assign expected_moved = ~arrival | arrival_moves;

  // Hand the releases to the link manager in slot order, with the slot of E + 1
  always_ff @(posedge clk) begin
    if (reset) begin
      batch_valid <= 1'b0;
    end else begin
      batch_valid <= memory_slot_write & ((|released_slot) | released_first | released_last);
    end
  end

  always_ff @(posedge clk) begin
    if (memory_slot_write) begin
      batch_class <= write_index[CLASS_BITS-1:0];
      batch_items <= {released_last, released_slot, released_first};
      batch_direct <= {released_last, {WINDOW{1'b0}}, released_first};
      batch_has_tails <= |released_slot;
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
  assign age_restart = memory_slot_write & expected_moved;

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
  // An expiry clears its record's age in the cycle after its decision, so the search moves on to the next record
  // before the next decision can be taken.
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
        end else if (expiry_wait & (expiry_index == index)) begin
          gap_age[index] <= 2'd0;
        end else if (tick & gap_pending[index] & (gap_age[index] != 2'd3)) begin
          gap_age[index] <= gap_age[index] + 2'd1;
        end
      end
    end else begin : g_unused
      assign gap_pending[index] = 1'b0;
      assign gap_age[index] = 2'd0;
    end

    assign gap_due[index] = gap_pending[index] & (gap_age[index] == 2'd3) & ~(in_packet & record_group[index / 16] & record_member[index % 16]) & ~(candidate_valid & candidate_group[index / 16] & candidate_member[index % 16]);
  end

  // Find the next expired record, first within each group of sixteen, then the group a cycle later
  // The search leaves out the present candidate, so two candidates take turns when one of them must wait and a
  // second expiry can be decided while the first reads.
  assign candidate_group = 16'd1 << candidate[7:4];
  assign candidate_member = 16'd1 << candidate[3:0];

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
    always_ff @(posedge clk) begin
      if (reset) begin
        due_any[group] <= 1'b0;
      end else begin
        due_any[group] <= |gap_due[group*16 +: 16];
      end
    end

    always_ff @(posedge clk) begin
      due_first[group] <= first_of_sixteen(gap_due[group*16 +: 16]);
    end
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
      wrote_earliest <= 1'b0;
      wrote_earliest_index <= 8'd0;
    end else begin
      candidate_valid <= search_found;
      candidate <= search_index;
      wrote_last <= memory_slot_write;
      wrote_index <= write_index;
      wrote_earlier <= wrote_last;
      wrote_earlier_index <= wrote_index;
      wrote_earliest <= wrote_earlier;
      wrote_earliest_index <= wrote_earlier_index;
    end
  end

  // Decide an expiry two cycles ahead of its read
  // rx_ready is 0 in the two cycles after the decision, so no beat accepted then meets the record read or write.
  // The VCs of an open packet and of an SOP at the pins or in the input FIFO are left out, because that SOP reads
  // the record first. A candidate written in the last three cycles waits, since its age and the search lag behind.
  assign candidate_fresh = ~(wrote_last & (wrote_index == candidate)) & ~(wrote_earlier & (wrote_earlier_index == candidate)) & ~(wrote_earliest & (wrote_earliest_index == candidate));
  assign expiry_decide = core_ready & candidate_valid & ~expiry_wait & ~(expiry_active & (candidate == expiry_index)) & batch_space_two & candidate_fresh & ~(in_packet & (candidate == record_index)) & ~candidate_arriving;
  assign expiry_candidate = candidate;
  assign ready_hold = expiry_decide | expiry_wait;
  assign expiry_active = expiry_start | expiry_write;

  // Keep the state memory free for the expiry read and write
  // An SOP in the cycle after the decision still reads in time, and the room it needs then covers its own end.
  assign sop_allow = core_ready & ~in_packet & ~expiry_active & (expiry_wait ? batch_space_two : batch_space);

  // Check that an expiry has the state memory to itself and never meets an open packet of its VC
  assert property (@(posedge clk) disable iff (reset) expiry_active |-> ~(sop_take | eop_take));
  assert property (@(posedge clk) disable iff (reset) expiry_start |-> ~(in_packet & (expiry_index == record_index)));

  // Count the lost numbers of each record write in one event
  always_ff @(posedge clk) begin
    if (reset) begin
      lost_valid <= 1'b0;
    end else begin
      lost_valid <= memory_slot_write & record_valid;
    end
  end

  // Keep what the lost count needs
  // An arrival that moves E past s - 9 loses the numbers from E that were not held or marked, and an expiry loses
  // those it passes before the first present one.
  always_ff @(posedge clk) begin
    if (memory_slot_write) begin
      lost_by_distance <= arrival & record_valid & ~arrival_late & (far | overflow);
      lost_mask_held <= expiry_write ? expiry_prefix & ~present : '0;
      lost_distance <= distance;
      lost_occupied <= occupied_from_seq & (far ? '1 : ~window_kept);
      lost_class <= write_index[CLASS_BITS-1:0];
    end
  end

  always_comb begin
    lost_count = '0;
    if (lost_by_distance) begin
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
