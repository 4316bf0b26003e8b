// Link manager and class queues

module ers_link
  import ers_pkg::*;
#(
  parameter int BATCH_DEPTH = 20,
  parameter int TAIL_DEPTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic write_bank,

  // Entries written with their units
  input  logic unit_write_valid,
  input  logic [7:0] unit_write_address,
  input  logic [31:0] unit_write_data,
  input  logic packet_written,
  input  logic packet_end,


  // Release batches from the resequencer
  input  logic batch_valid,
  input  logic [CLASS_BITS-1:0] batch_class,
  input  logic [9:0] batch_items,
  input  logic [9:0] batch_direct,
  input  logic batch_has_tails,
  input  logic [UNIT_INDEX_BITS-1:0] batch_head,
  input  logic [UNIT_INDEX_BITS-1:0] batch_tail,
  input  logic [22:0] batch_content,
  input  logic [WINDOW*UNIT_INDEX_BITS-1:0] batch_tails,
  input  logic [2:0] batch_base,
  output logic batch_space,
  output logic batch_space_two,

  // Drain walk
  input  logic claim_busy,
  input  logic [CLASS_BITS-1:0] claim_class,
  input  logic claim_select_valid,
  input  logic [CLASS_BITS-1:0] claim_select_class,
  input  logic claim_credit,
  output logic read_claim,
  input  logic drain_read_valid,
  input  logic [UNIT_INDEX_BITS-1:0] drain_read_index,
  input  logic [CLASS_BITS-1:0] drain_read_class,
  output logic [31:0] drain_link_data,
  output logic [NUM_CLASSES-1:0] queue_valid,
  output logic [NUM_CLASSES*UNIT_INDEX_BITS-1:0] queue_head
);

  localparam int POINTER_BITS = $clog2(BATCH_DEPTH);
  localparam int TAIL_POINTER_BITS = $clog2(TAIL_DEPTH);

  typedef enum logic [1:0] {
    STEP_START,
    STEP_READ,
    STEP_APPEND
  } step_t;

  // Batch queue
  logic [CLASS_BITS-1:0] stored_class [BATCH_DEPTH];
  logic [9:0] stored_items [BATCH_DEPTH];
  logic [BATCH_DEPTH-1:0] stored_direct_valid;
  logic [3:0] stored_direct_position [BATCH_DEPTH];
  logic [UNIT_INDEX_BITS-1:0] stored_head [BATCH_DEPTH];
  logic [UNIT_INDEX_BITS-1:0] stored_tail [BATCH_DEPTH];
  logic [20:0] stored_content [BATCH_DEPTH];
  logic [BATCH_DEPTH-1:0] stored_has_tails;
  logic [7:0] stored_tag [BATCH_DEPTH];
  logic [9:0] batch_items_ordered;
  logic [WINDOW*UNIT_INDEX_BITS-1:0] batch_tails_ordered;
  logic [WINDOW*UNIT_INDEX_BITS-1:0] tail_list [TAIL_DEPTH];
  logic [TAIL_POINTER_BITS-1:0] tail_write_pointer;
  logic [TAIL_POINTER_BITS-1:0] tail_read_pointer;
  logic [TAIL_POINTER_BITS:0] tail_count;
  logic tail_pop;
  logic [POINTER_BITS-1:0] batch_write_pointer;
  logic [POINTER_BITS-1:0] batch_read_pointer;
  logic [POINTER_BITS:0] batch_count;
  logic batch_pop;
  logic [7:0] ended_count;
  logic [7:0] written_count;
  logic [7:0] tag_distance;
  logic [3:0] direct_position;

  // Release engine
  step_t step;
  logic [9:0] done_items;
  logic [9:0] pending_items;
  logic [9:0] item;
  logic last_item;
  logic batch_ready;
  logic item_direct;
  logic [CLASS_BITS-1:0] item_class;
  logic [UNIT_INDEX_BITS-1:0] held_tail;
  logic [UNIT_INDEX_BITS-1:0] walk_tail;
  logic [UNIT_INDEX_BITS-1:0] walk_head;
  logic [22:0] walk_content;
  logic [31:0] tail_entry;
  logic [UNIT_INDEX_BITS-1:0] found_head;
  logic [22:0] found_content;
  logic [UNIT_INDEX_BITS-1:0] release_head;
  logic [UNIT_INDEX_BITS-1:0] release_tail;
  logic [22:0] release_content;
  logic append_now;
  logic append_empty;
  logic item_done;
  logic engine_request;
  logic engine_write;
  logic [UNIT_INDEX_BITS-1:0] engine_address;
  logic [31:0] engine_data;
  logic engine_grant;
  logic engine_bank;

  // Class queues
  logic [NUM_CLASSES-1:0] queue_active;
  logic [UNIT_INDEX_BITS-1:0] head_register [NUM_CLASSES];
  logic [UNIT_INDEX_BITS-1:0] tail_register [NUM_CLASSES];
  logic [22:0] tail_content [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] head_from_link;
  logic [CLASS_SLOTS-1:0] active_slots;
  logic [NUM_CLASSES-1:0] queue_head_readable;
  logic [CLASS_SLOTS-1:0] readable_slots;
  logic drain_claim;
  logic [UNIT_INDEX_BITS-1:0] tail_slots [CLASS_SLOTS];
  logic [22:0] content_slots [CLASS_SLOTS];
  logic [UNIT_INDEX_BITS-1:0] item_tail;
  logic [22:0] item_content;

  // Link memories
  logic [1:0] memory_enable;
  logic [1:0] memory_write;
  logic [7:0] memory_address [2];
  logic [31:0] memory_write_data [2];
  logic [31:0] memory_read_data [2];

  // Count packets ended at ingress and fully written
  always_ff @(posedge clk) begin
    if (reset) begin
      ended_count <= 8'd0;
      written_count <= 8'd0;
    end else begin
      ended_count <= ended_count + {7'd0, packet_end};
      written_count <= written_count + {7'd0, packet_written};
    end
  end

  // Encode the place of the arriving packet
  always_comb begin
    direct_position = 4'd0;
    for (int place = 0; place < 10; place++) begin
      if (batch_direct[place]) begin
        direct_position = 4'(place);
      end
    end
  end

  // Tell the resequencer from registers whether a batch still fits
  // The room is judged a cycle ahead and so leaves one entry for the batch that may arrive meanwhile, which keeps
  // the check off the paths from the resequencer's batch registers to the SOP and expiry starts.
  always_ff @(posedge clk) begin
    if (reset) begin
      batch_space <= 1'b0;
      batch_space_two <= 1'b0;
    end else begin
      batch_space <= ((32'(batch_count) + 32'(batch_valid)) < 32'(BATCH_DEPTH - 1)) & ((32'(tail_count) + 32'(batch_valid & batch_has_tails)) < 32'(TAIL_DEPTH - 1));
      batch_space_two <= ((32'(batch_count) + 32'(batch_valid)) < 32'(BATCH_DEPTH - 2)) & ((32'(tail_count) + 32'(batch_valid & batch_has_tails)) < 32'(TAIL_DEPTH - 2));
    end
  end

  // Queue release batches, with tail lists apart since few batches carry one
  always_ff @(posedge clk) begin
    if (batch_valid) begin
      stored_class[batch_write_pointer] <= batch_class;
      stored_items[batch_write_pointer] <= batch_items_ordered;
      stored_direct_valid[batch_write_pointer] <= batch_direct != 10'd0;
      stored_direct_position[batch_write_pointer] <= direct_position;
      stored_head[batch_write_pointer] <= batch_head;
      stored_tail[batch_write_pointer] <= batch_tail;
      stored_content[batch_write_pointer] <= batch_content[20:0];
      stored_has_tails[batch_write_pointer] <= batch_has_tails;
      stored_tag[batch_write_pointer] <= ended_count + {7'd0, packet_end};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      batch_write_pointer <= '0;
      batch_read_pointer <= '0;
      batch_count <= '0;
    end else begin
      if (batch_valid) begin
        batch_write_pointer <= (batch_write_pointer == POINTER_BITS'(BATCH_DEPTH - 1)) ? '0 : batch_write_pointer + 1'b1;
      end
      if (batch_pop) begin
        batch_read_pointer <= (batch_read_pointer == POINTER_BITS'(BATCH_DEPTH - 1)) ? '0 : batch_read_pointer + 1'b1;
      end
      batch_count <= batch_count + {{POINTER_BITS{1'b0}}, batch_valid} - {{POINTER_BITS{1'b0}}, batch_pop};
    end
  end

  // Store the held items and their tails in sequence order, from the slot of E + 1 on
  always_comb begin
    batch_items_ordered[0] = batch_items[0];
    batch_items_ordered[WINDOW+1] = batch_items[WINDOW+1];
    for (int offset = 0; offset < WINDOW; offset++) begin
      batch_items_ordered[offset + 1] = batch_items[3'(batch_base + 3'(offset)) + 1];
      batch_tails_ordered[offset*UNIT_INDEX_BITS +: UNIT_INDEX_BITS] = batch_tails[3'(batch_base + 3'(offset))*UNIT_INDEX_BITS +: UNIT_INDEX_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (batch_valid & batch_has_tails) begin
      tail_list[tail_write_pointer] <= batch_tails_ordered;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_write_pointer <= '0;
      tail_read_pointer <= '0;
      tail_count <= '0;
    end else begin
      if (batch_valid & batch_has_tails) begin
        tail_write_pointer <= tail_write_pointer + 1'b1;
      end
      if (tail_pop) begin
        tail_read_pointer <= tail_read_pointer + 1'b1;
      end
      tail_count <= tail_count + (TAIL_POINTER_BITS + 1)'(batch_valid & batch_has_tails) - (TAIL_POINTER_BITS + 1)'(tail_pop);
    end
  end

  // Start a batch once all its packets are written
  assign tag_distance = written_count - stored_tag[batch_read_pointer];
  assign batch_ready = (batch_count != '0) & ~tag_distance[7];

  // Take the items in sequence order
  assign pending_items = stored_items[batch_read_pointer] & ~done_items;
  assign item = pending_items & (~pending_items + 10'd1);
  assign last_item = (pending_items & ~item) == 10'd0;
  assign item_direct = stored_direct_valid[batch_read_pointer] & item[stored_direct_position[batch_read_pointer]];
  assign item_class = stored_class[batch_read_pointer];

  always_comb begin
    held_tail = '0;
    for (int slot = 0; slot < WINDOW; slot++) begin
      if (item[slot + 1]) begin
        held_tail = tail_list[tail_read_pointer][slot*UNIT_INDEX_BITS +: UNIT_INDEX_BITS];
      end
    end
  end

  // Find the head of a held packet from the back pointer in its last entry
  assign tail_entry = memory_read_data[engine_bank];
  assign found_head = tail_entry[31] ? tail_entry[17:9] : walk_tail;
  assign found_content = tail_entry[31] ? 23'd0 : tail_entry[31:9];

  // Read the queue of the item's class, with empty queues past the class count
  assign active_slots = CLASS_SLOTS'(queue_active);

  for (genvar class_index = 0; class_index < CLASS_SLOTS; class_index++) begin : g_slot
    if (class_index < NUM_CLASSES) begin : g_used
      assign tail_slots[class_index] = tail_register[class_index];
      assign content_slots[class_index] = tail_content[class_index];
    end else begin : g_unused
      assign tail_slots[class_index] = '0;
      assign content_slots[class_index] = '0;
    end
  end

  assign item_tail = tail_slots[item_class];
  assign item_content = content_slots[item_class];

  // Append a direct item at once, a held one as its read returns
  assign append_empty = ~active_slots[item_class];
  assign append_now = batch_ready & (((step == STEP_START) & item_direct) | (step == STEP_APPEND) | (step == STEP_READ));

  always_comb begin
    if (step == STEP_START) begin
      release_head = stored_head[batch_read_pointer];
      release_tail = stored_tail[batch_read_pointer];
      release_content = {2'd0, stored_content[batch_read_pointer]};
    end else if (step == STEP_READ) begin
      release_head = found_head;
      release_tail = walk_tail;
      release_content = found_content;
    end else begin
      release_head = walk_head;
      release_tail = walk_tail;
      release_content = walk_content;
    end
  end

  always_comb begin
    engine_request = 1'b0;
    engine_write = 1'b0;
    engine_address = held_tail;
    engine_data = {item_content, walk_head};
    if (batch_ready & (step == STEP_START) & item_direct & ~append_empty) begin
      engine_request = 1'b1;
      engine_write = 1'b1;
      engine_address = item_tail;
      engine_data = {item_content, stored_head[batch_read_pointer]};
    end else if (batch_ready & (step == STEP_START) & ~item_direct) begin
      engine_request = 1'b1;
    end else if (batch_ready & (step == STEP_READ) & ~append_empty) begin
      engine_request = 1'b1;
      engine_write = 1'b1;
      engine_address = item_tail;
      engine_data = {item_content, found_head};
    end else if (batch_ready & (step == STEP_APPEND) & ~append_empty) begin
      engine_request = 1'b1;
      engine_write = 1'b1;
      engine_address = item_tail;
    end
  end

  // Take a free slot, the read slot only when the drain leaves it
  assign engine_grant = engine_request & ((engine_address[UNIT_INDEX_BITS-1] == write_bank) ? ~unit_write_valid : ~drain_claim);
  assign item_done = append_now & (append_empty | engine_grant);
  assign batch_pop = item_done & last_item;
  assign tail_pop = batch_pop & stored_has_tails[batch_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      done_items <= '0;
    end else if (batch_pop) begin
      done_items <= '0;
    end else if (item_done) begin
      done_items <= done_items | item;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_START;
    end else begin
      case (step)
        STEP_START: begin
          if (engine_grant & ~engine_write) begin
            step <= STEP_READ;
          end
        end
        STEP_READ: begin
          step <= item_done ? STEP_START : STEP_APPEND;
        end
        default: begin
          if (item_done) begin
            step <= STEP_START;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_grant & ~engine_write) begin
      engine_bank <= engine_address[UNIT_INDEX_BITS-1];
      walk_tail <= engine_address;
    end
    if (step == STEP_READ) begin
      walk_head <= found_head;
      walk_content <= found_content;
    end
  end

  // Update the class queues
  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_queue
    logic drain_here;
    logic append_here;
    logic head_is_tail;

    assign drain_here = drain_read_valid & (drain_read_class == class_index);
    assign append_here = item_done & (item_class == class_index);

    // Compare the head with the tail beside the drain's choice, which always reads the head of its class
    assign head_is_tail = head_from_link[class_index] ? (drain_link_data[UNIT_INDEX_BITS-1:0] == tail_register[class_index]) : (head_register[class_index] == tail_register[class_index]);

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_active[class_index] <= 1'b0;
        head_from_link[class_index] <= 1'b0;
      end else begin
        if (append_here & append_empty) begin
          queue_active[class_index] <= 1'b1;
        end else if (drain_here & head_is_tail) begin
          queue_active[class_index] <= 1'b0;
        end
        head_from_link[class_index] <= drain_here & ~head_is_tail;
      end
    end

    always_ff @(posedge clk) begin
      if (append_here & append_empty) begin
        head_register[class_index] <= release_head;
      end else if (head_from_link[class_index]) begin
        head_register[class_index] <= drain_link_data[UNIT_INDEX_BITS-1:0];
      end
      if (append_here) begin
        tail_register[class_index] <= release_tail;
        tail_content[class_index] <= release_content;
      end
    end

    assign queue_head[class_index*UNIT_INDEX_BITS +: UNIT_INDEX_BITS] = head_from_link[class_index] ? drain_link_data[UNIT_INDEX_BITS-1:0] : head_register[class_index];

    // Flag a head in the read bank, assuming alternation while it is still in the memory output
    assign queue_head_readable[class_index] = head_from_link[class_index] | (head_register[class_index][UNIT_INDEX_BITS-1] != write_bank);
  end

  assign queue_valid = queue_active;

  // Claim the read slot for the drain here, beside the memories, from its state and the queues
  // The buffer bank is enabled on the claim without egress credit, so tx_ready stays off its enable.
  assign readable_slots = CLASS_SLOTS'(queue_head_readable);
  assign read_claim = (claim_busy & readable_slots[claim_class]) | (claim_select_valid & active_slots[claim_select_class] & readable_slots[claim_select_class]);
  assign drain_claim = claim_credit & read_claim;

  // The drain read last cycle the memory that is now the write bank
  assign drain_link_data = memory_read_data[write_bank];

  // Share each link memory between its slot owner and the engine
  // The drain's early claim steers the read slot, and a claim that ends in no read only reads a word unused.
  for (genvar bank = 0; bank < 2; bank++) begin : g_memory
    logic engine_here;

    assign engine_here = engine_grant & (engine_address[UNIT_INDEX_BITS-1] == bank);

    always_comb begin
      if (write_bank == bank) begin
        memory_enable[bank] = unit_write_valid | engine_here;
        memory_write[bank] = unit_write_valid | engine_write;
        memory_address[bank] = unit_write_valid ? unit_write_address : engine_address[7:0];
        memory_write_data[bank] = unit_write_valid ? unit_write_data : engine_data;
      end else begin
        memory_enable[bank] = drain_claim | engine_here;
        memory_write[bank] = ~drain_claim & engine_write;
        memory_address[bank] = drain_claim ? drain_read_index[7:0] : engine_address[7:0];
        memory_write_data[bank] = engine_data;
      end
    end
  end

  ers_sram #(
    .WORDS(BANK_UNITS),
    .BITS(32)
  ) u_link0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(memory_enable[0]),
    .write(memory_write[0]),
    .address(memory_address[0]),
    .write_data(memory_write_data[0]),
    .read_data(memory_read_data[0])
  );

  ers_sram #(
    .WORDS(BANK_UNITS),
    .BITS(32)
  ) u_link1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(memory_enable[1]),
    .write(memory_write[1]),
    .address(memory_address[1]),
    .write_data(memory_write_data[1]),
    .read_data(memory_read_data[1])
  );

  // Check the slot rules
  assert property (@(posedge clk) disable iff (reset) drain_read_valid |-> drain_claim);
  assert property (@(posedge clk) disable iff (reset) drain_read_valid |-> (drain_read_index[UNIT_INDEX_BITS-1] != write_bank));

  // Remember the batch that arrived and the packet head appended in the last cycle
  logic arrived_valid;
  logic [POINTER_BITS-1:0] arrived_pointer;
  logic appended_valid;
  logic [UNIT_INDEX_BITS-1:0] appended_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived_valid <= 1'b0;
      appended_valid <= 1'b0;
    end else begin
      arrived_valid <= batch_valid;
      appended_valid <= item_done;
    end
  end

  always_ff @(posedge clk) begin
    arrived_pointer <= batch_write_pointer;
    appended_head <= release_head;
  end

  // Check the release to read bound
  // A batch arrives a cycle after the resequencer's EOP or expiry write that releases its packets, and that EOP
  // write comes at least a cycle after the EOP transfer on rx_. No item is appended in the cycle after its batch
  // arrives, and no packet's head is read in the cycle of its append or the next, so no unit is read earlier than
  // 5 cycles after its release or 6 cycles after the EOP transfer.
  assert property (@(posedge clk) disable iff (reset)
    item_done |-> ~(arrived_valid & (arrived_pointer == batch_read_pointer)));
  assert property (@(posedge clk) disable iff (reset)
    drain_read_valid |-> ~(item_done & (drain_read_index == release_head)));
  assert property (@(posedge clk) disable iff (reset)
    drain_read_valid |-> ~(appended_valid & (drain_read_index == appended_head)));

endmodule
