// Credit engine

module ers_credit
  import ers_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic epoch_reset,
  input  logic fab_reset,
  input  logic scan_en,

  // Freed units and drops from the datapath
  input  logic core_ready,
  input  logic unit_freed,
  input  logic [4:0] freed_src,
  input  logic [2:0] freed_cls,
  input  logic freed_epoch,
  input  logic drop_valid,
  input  logic [4:0] drop_src,
  input  logic [2:0] drop_cls,
  input  logic [7:0] drop_units,
  input  logic drop_epoch,
  input  logic [9:0] free_units,
  input  logic old_epoch_empty,
  input  logic old_lossless_empty,

  // Configuration
  input  logic [NUM_CLASSES-1:0] cfg_lossless,
  input  logic [NUM_CLASSES*10-1:0] cfg_init_grant,
  input  logic [15:0] cfg_flight_time,

  // Epoch and status
  output logic current_epoch,
  output logic accept_as_old,
  output logic resync_wait,
  output logic init_done,

  // Credit FIFO
  input  logic fifo_almost_full,
  output logic fifo_write,
  output logic fifo_grant_valid,
  output logic [4:0] fifo_grant_src,
  output logic [2:0] fifo_grant_cls,
  output logic [9:0] fifo_grant_count,
  output logic fifo_drop_valid,
  output logic [4:0] fifo_drop_src,
  output logic [2:0] fifo_drop_cls,
  output logic [9:0] fifo_drop_count,
  output logic fifo_resync,
  output logic fifo_epoch
);

  localparam int WORDS = 128;
  localparam int WORD_BITS = 7;
  localparam int QUEUE_DEPTH = 4;
  localparam int USED_BITS = 3;
  localparam int INDEX_BITS = 2;
  localparam logic [10:0] FLOOR_CREDITS = 11'(MAX_PACKET_UNITS);
  localparam logic [2:0] LAST_CLASS = 3'(NUM_CLASSES - 1);
  localparam int GRANT_BOUND = 8;
  localparam int INIT_GRANT_BOUND = 12;

  typedef enum logic [2:0] {
    STATE_SWEEP,
    STATE_OPEN,
    STATE_WINDOW,
    STATE_INIT,
    STATE_RUN
  } state_t;

  typedef struct packed {
    logic [OUTSTANDING_BITS-1:0] outstanding;
    logic [CREDIT_COUNT_BITS-1:0] owed;
  } record_t;

  state_t state;
  logic accepting;
  logic epoch_cleared;
  logic [WORD_BITS-1:0] sweep_word;
  logic [7:0] init_vc;
  logic [15:0] flight_count;
  logic resync_sent;
  logic [9:0] free_units_clamped;

  logic issue_resync;
  logic issue_freed;
  logic issue_bypass;
  logic issue_init;
  logic issue_drop;
  logic issue;
  logic slot_free;
  logic drop_slot_taken;
  logic init_first;
  logic init_due;
  logic [2:0] init_wait;
  logic [4:0] issue_src;
  logic [2:0] issue_cls;
  logic [1:0] issue_count;

  logic capture_valid;
  logic capture_memory;
  logic capture_init;
  logic capture_resync;
  logic [4:0] capture_src;
  logic [2:0] capture_cls;
  logic [1:0] capture_count;
  logic [CLASS_SLOTS-1:0] lossless_slots;
  logic [CLASS_SLOTS*10-1:0] init_grant_slots;
  // Only 21 bits of each 32-bit record are stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  record_t current_record;
  record_t other_record;
  logic [9:0] initial_grant;

  logic grant_valid;
  logic grant_memory;
  logic grant_init;
  logic grant_resync;
  logic grant_lossless;
  logic [4:0] grant_src;
  logic [2:0] grant_cls;
  logic [9:0] grant_owed;
  logic [10:0] grant_outstanding;
  record_t grant_other;
  logic [19:0] share_product;
  logic [10:0] share;
  logic [10:0] floor_gap;
  logic [9:0] floor;
  logic [9:0] lossy_grant;
  logic [9:0] grant_count;

  logic write_valid;
  logic [4:0] write_src;
  logic [2:0] write_cls;
  logic [9:0] write_count;
  logic [9:0] write_owed;
  logic [10:0] write_outstanding;
  record_t write_other;
  logic [11:0] outstanding_sum;
  record_t updated_record;
  logic [63:0] updated_word;

  // Take events of the current epoch once the initial grants start
  assign accepting = ((state == STATE_INIT) | (state == STATE_RUN)) & ~fab_reset & ~reset;

  // Queue freed units
  // A unit joins the waiting batch of its VC, so batches hold one or two units.
  logic [4:0] queue_src [QUEUE_DEPTH];
  logic [2:0] queue_cls [QUEUE_DEPTH];
  logic [1:0] queue_count [QUEUE_DEPTH];
  logic [USED_BITS-1:0] queue_used;
  logic [4:0] queue_src_next [QUEUE_DEPTH];
  logic [2:0] queue_cls_next [QUEUE_DEPTH];
  logic [1:0] queue_count_next [QUEUE_DEPTH];
  logic [USED_BITS-1:0] queue_used_next;
  logic [USED_BITS-1:0] queue_kept;
  logic [INDEX_BITS-1:0] tail_index;
  logic [INDEX_BITS-1:0] append_index;
  logic freed_accepted;
  logic freed_merge;
  logic queue_overflow;

  assign freed_accepted = unit_freed & (freed_epoch == current_epoch) & accepting;

  always_comb begin
    queue_src_next = queue_src;
    queue_cls_next = queue_cls;
    queue_count_next = queue_count;
    queue_kept = queue_used;
    freed_merge = 1'b0;
    queue_overflow = 1'b0;

    // Shift out the head when it issues
    if (issue_freed) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue_src_next[i] = queue_src[i+1];
        queue_cls_next[i] = queue_cls[i+1];
        queue_count_next[i] = queue_count[i+1];
      end
      queue_kept = queue_used - 1'b1;
    end
    queue_used_next = queue_kept;

    // Merge into the tail or append
    tail_index = INDEX_BITS'(queue_kept - 1'b1);
    append_index = INDEX_BITS'(queue_kept);
    if (freed_accepted & ~issue_bypass) begin
      if (queue_kept != '0) begin
        freed_merge = (queue_src_next[tail_index] == freed_src)
          & (queue_cls_next[tail_index] == freed_cls)
          & (queue_count_next[tail_index] == 2'd1);
      end
      if (freed_merge) begin
        queue_count_next[tail_index] = 2'd2;
      end else if (queue_kept != USED_BITS'(QUEUE_DEPTH)) begin
        queue_src_next[append_index] = freed_src;
        queue_cls_next[append_index] = freed_cls;
        queue_count_next[append_index] = 2'd1;
        queue_used_next = queue_kept + 1'b1;
      end else begin
        queue_overflow = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_src <= queue_src_next;
    queue_cls <= queue_cls_next;
    queue_count <= queue_count_next;
  end

  always_ff @(posedge clk) begin
    if (~accepting) begin
      queue_used <= '0;
    end else begin
      queue_used <= queue_used_next;
    end
  end

  // Queue drops for lane 1
  logic [4:0] drop_queue_src [QUEUE_DEPTH];
  logic [2:0] drop_queue_cls [QUEUE_DEPTH];
  logic [7:0] drop_queue_units [QUEUE_DEPTH];
  logic [USED_BITS-1:0] drop_used;
  logic [USED_BITS-1:0] drop_kept;
  logic drop_accepted;
  logic drop_pop;
  logic drop_overflow;
  logic drop_push;

  assign drop_accepted = drop_valid & (drop_epoch == current_epoch) & accepting;
  assign drop_pop = grant_valid & (drop_used != '0);
  assign drop_kept = drop_used - USED_BITS'(drop_pop);
  assign drop_overflow = drop_accepted & (drop_kept == USED_BITS'(QUEUE_DEPTH));
  assign drop_push = drop_accepted & ~drop_overflow;

  always_ff @(posedge clk) begin
    if (drop_pop) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        drop_queue_src[i] <= drop_queue_src[i+1];
        drop_queue_cls[i] <= drop_queue_cls[i+1];
        drop_queue_units[i] <= drop_queue_units[i+1];
      end
    end
    if (drop_push) begin
      drop_queue_src[INDEX_BITS'(drop_kept)] <= drop_src;
      drop_queue_cls[INDEX_BITS'(drop_kept)] <= drop_cls;
      drop_queue_units[INDEX_BITS'(drop_kept)] <= drop_units;
    end
  end

  always_ff @(posedge clk) begin
    if (~accepting) begin
      drop_used <= '0;
    end else begin
      drop_used <= drop_kept + USED_BITS'(drop_push);
    end
  end

  // Issue one event into the pipeline
  // An event reads the memory at issue, writes the FIFO two cycles later and the memory three cycles later.
  // Issues at least two cycles apart, and never three after a memory event, keep the reads off the write
  // slots. A freed unit can take the slot of a drop-only entry issued one cycle earlier, so that a burst
  // never starts late, and the drop waits for the next entry. An initial grant takes at least every third
  // slot, so that the initial grants end in bounded time under full traffic, and the freed units that
  // wait meanwhile merge into batches.
  assign slot_free = ~capture_valid & ~write_valid & ~fifo_almost_full & ~fab_reset & ~reset;
  assign drop_slot_taken = capture_valid & ~capture_memory & ~capture_resync & ~write_valid & ~fifo_almost_full & ~fab_reset & ~reset;
  assign issue_resync = slot_free & (state == STATE_OPEN) & core_ready & old_epoch_empty;
  assign init_first = slot_free & (state == STATE_INIT) & init_due & (queue_used != USED_BITS'(QUEUE_DEPTH));
  assign issue_freed = (slot_free | drop_slot_taken) & accepting & (queue_used != '0) & ~init_first;
  assign issue_bypass = (slot_free | drop_slot_taken) & freed_accepted & (queue_used == '0) & ~init_first;
  assign issue_init = init_first | (slot_free & (state == STATE_INIT) & (queue_used == '0) & ~freed_accepted);
  assign issue_drop = slot_free & (state == STATE_RUN) & (queue_used == '0) & ~freed_accepted & (drop_used != '0);
  assign issue = issue_resync | issue_freed | issue_bypass | issue_init | issue_drop;

  always_comb begin
    issue_src = queue_src[0];
    issue_cls = queue_cls[0];
    issue_count = queue_count[0];
    if (issue_bypass) begin
      issue_src = freed_src;
      issue_cls = freed_cls;
      issue_count = 2'd1;
    end else if (issue_init) begin
      issue_src = init_vc[7:3];
      issue_cls = init_vc[2:0];
      issue_count = 2'd0;
    end
  end

  // Capture the record, forwarding the word that the write stage stores
  always_ff @(posedge clk) begin
    if (reset | fab_reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    capture_memory <= issue_freed | issue_bypass | issue_init;
    capture_init <= issue_init;
    capture_resync <= issue_resync;
    capture_src <= issue_src;
    capture_cls <= issue_cls;
    capture_count <= issue_count;
  end

  always_comb begin
    if (write_valid & ({write_src, write_cls[2:1]} == {capture_src, capture_cls[2:1]})) begin
      current_record = (capture_cls[0] == write_cls[0]) ? updated_record : write_other;
      other_record = (capture_cls[0] == write_cls[0]) ? write_other : updated_record;
    end else begin
      current_record = capture_cls[0] ? read_data[52:32] : read_data[20:0];
      other_record = capture_cls[0] ? read_data[20:0] : read_data[52:32];
    end
  end

  // Start a VC from its initial grant, with zeros past the class count
  assign lossless_slots = CLASS_SLOTS'(cfg_lossless);
  assign init_grant_slots = (CLASS_SLOTS*10)'(cfg_init_grant);
  assign initial_grant = init_grant_slots[capture_cls*10 +: 10];

  // Move the batch from outstanding to owed
  always_ff @(posedge clk) begin
    if (reset | fab_reset) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= capture_valid & ~(drop_slot_taken & (issue_freed | issue_bypass));
    end
  end

  always_ff @(posedge clk) begin
    grant_memory <= capture_memory;
    grant_init <= capture_init;
    grant_resync <= capture_resync;
    grant_lossless <= lossless_slots[capture_cls];
    grant_src <= capture_src;
    grant_cls <= capture_cls;
    grant_other <= other_record;
    if (capture_init) begin
      grant_owed <= initial_grant;
      grant_outstanding <= '0;
    end else begin
      grant_owed <= (current_record.owed > (10'd1023 - 10'(capture_count))) ? 10'd1023 : current_record.owed + 10'(capture_count);
      grant_outstanding <= (current_record.outstanding > 11'(capture_count)) ? current_record.outstanding - 11'(capture_count) : 11'd0;
    end
  end

  // Share the owed credits in proportion to the free units
  assign share_product = grant_owed * free_units_clamped;
  assign share = 11'(share_product >> 9);

  // Top up a VC that holds less than one largest packet
  assign floor_gap = FLOOR_CREDITS - grant_outstanding;
  assign floor = (grant_outstanding >= FLOOR_CREDITS) ? 10'd0 : (11'(grant_owed) < floor_gap) ? grant_owed : floor_gap[9:0];
  assign lossy_grant = (share > 11'(floor)) ? share[9:0] : floor;

  // Lossless VCs and initial grants hand on everything owed
  assign grant_count = (grant_init | grant_lossless) ? grant_owed : lossy_grant;

  // Write the FIFO entry with both lanes
  // Lane 0 is marked valid before its count is known, and the FIFO drops a count of 0 at its output.
  assign fifo_write = grant_valid & (grant_memory | grant_resync | (drop_used != '0));
  assign fifo_grant_valid = grant_memory;
  assign fifo_grant_src = grant_src;
  assign fifo_grant_cls = grant_cls;
  assign fifo_grant_count = grant_count;
  assign fifo_drop_valid = drop_used != '0;
  assign fifo_drop_src = drop_queue_src[0];
  assign fifo_drop_cls = drop_queue_cls[0];
  assign fifo_drop_count = 10'(drop_queue_units[0]);
  assign fifo_resync = grant_resync;
  assign fifo_epoch = current_epoch;

  // Write the updated record back
  always_ff @(posedge clk) begin
    if (reset | fab_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= grant_valid & grant_memory;
    end
  end

  always_ff @(posedge clk) begin
    write_src <= grant_src;
    write_cls <= grant_cls;
    write_count <= grant_count;
    write_owed <= grant_owed;
    write_outstanding <= grant_outstanding;
    write_other <= grant_other;
  end

  assign outstanding_sum = 12'(write_outstanding) + 12'(write_count);
  assign updated_record.outstanding = outstanding_sum[11] ? 11'h7ff : outstanding_sum[10:0];
  assign updated_record.owed = write_owed - write_count;
  assign updated_word = write_cls[0] ? {11'd0, updated_record, 11'd0, write_other} : {11'd0, write_other, 11'd0, updated_record};

  // Credit memory
  logic memory_enable;
  logic memory_write;
  logic [WORD_BITS-1:0] memory_address;
  logic [63:0] memory_write_data;

  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = {issue_src, issue_cls[2:1]};
    memory_write_data = updated_word;
    if (state == STATE_SWEEP) begin
      memory_enable = ~reset;
      memory_write = 1'b1;
      memory_address = sweep_word;
      memory_write_data = '0;
    end else if (write_valid) begin
      memory_enable = 1'b1;
      memory_write = 1'b1;
      memory_address = {write_src, write_cls[2:1]};
    end else if (issue_freed | issue_bypass | issue_init) begin
      memory_enable = 1'b1;
    end
  end

  ers_sram #(
    .WORDS(WORDS),
    .BITS(64)
  ) u_credit_state (
    .clk(clk),
    .scan_en(scan_en),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(read_data)
  );

  // Clamp the free count so that a share never exceeds the owed credits
  always_ff @(posedge clk) begin
    free_units_clamped <= (free_units > 10'(TOTAL_UNITS)) ? 10'(TOTAL_UNITS) : free_units;
  end

  // Open the new epoch at the resync
  // A reset of all three domains clears the epoch, and the resync that follows keeps it at 0.
  // The clear comes from retimed resets, because a short overlap of resets asserted between
  // edges could clear one of the two registers and not the other.
  always_ff @(posedge clk) begin
    if (epoch_reset) begin
      current_epoch <= 1'b0;
      epoch_cleared <= 1'b1;
    end else if (issue_resync) begin
      current_epoch <= current_epoch ^ ~epoch_cleared;
      epoch_cleared <= 1'b0;
    end
  end

  // Sequence the sweep, resync window and initial grants
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_SWEEP;
    end else begin
      case (state)
        STATE_SWEEP: begin
          if (sweep_word == WORD_BITS'(WORDS - 1)) begin
            state <= STATE_OPEN;
          end
        end
        STATE_OPEN: begin
          if (issue_resync) begin
            state <= STATE_WINDOW;
          end
        end
        STATE_WINDOW: begin
          if (fab_reset) begin
            state <= STATE_OPEN;
          end else if (resync_sent & (flight_count >= cfg_flight_time) & old_lossless_empty) begin
            state <= STATE_INIT;
          end
        end
        STATE_INIT: begin
          if (fab_reset) begin
            state <= STATE_OPEN;
          end else if (issue_init & (init_vc == {5'd31, LAST_CLASS})) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (fab_reset) begin
            state <= STATE_OPEN;
          end
        end
        default: begin
          state <= STATE_SWEEP;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset | (state != STATE_SWEEP)) begin
      sweep_word <= '0;
    end else begin
      sweep_word <= sweep_word + 1'b1;
    end
  end

  // Walk the VCs of the classes below the class count
  always_ff @(posedge clk) begin
    if (state != STATE_INIT) begin
      init_vc <= '0;
    end else if (issue_init & (init_vc[2:0] == LAST_CLASS)) begin
      init_vc <= {init_vc[7:3] + 5'd1, 3'd0};
    end else if (issue_init) begin
      init_vc <= init_vc + 1'b1;
    end
  end

  // Count the cycles since the last initial grant
  always_ff @(posedge clk) begin
    if ((state != STATE_INIT) | issue_init) begin
      init_wait <= '0;
    end else if (~init_due) begin
      init_wait <= init_wait + 1'b1;
    end
  end

  assign init_due = init_wait == 3'd6;

  // Time the flight from the resync entry
  always_ff @(posedge clk) begin
    if (state != STATE_WINDOW) begin
      resync_sent <= 1'b0;
      flight_count <= '0;
    end else if (~resync_sent) begin
      resync_sent <= grant_valid & grant_resync;
    end else if (flight_count != '1) begin
      flight_count <= flight_count + 1'b1;
    end
  end

  assign accept_as_old = state == STATE_WINDOW;
  assign resync_wait = ~reset & (state != STATE_INIT) & (state != STATE_RUN);
  assign init_done = ~reset & (state == STATE_RUN);

  // Check that no event is lost
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!queue_overflow) else $error("freed-unit queue overflow");
      assert (!drop_overflow) else $error("drop queue overflow");
    end
  end

  // Age each batch by the cycles since its oldest unit was freed
  // A unit freed in cycle a and written to the FIFO in cycle w took w - a cycles, as a
  // bypass takes two. Nothing but the checks below reads the ages.
  logic [7:0] queue_age [QUEUE_DEPTH];
  logic [7:0] queue_age_next [QUEUE_DEPTH];
  logic [7:0] capture_age;
  logic [7:0] grant_age;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_age_next[i] = queue_age[i] + 1'b1;
    end
    if (issue_freed) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue_age_next[i] = queue_age[i+1] + 1'b1;
      end
    end
    if (freed_accepted & ~issue_bypass & ~freed_merge & ~queue_overflow) begin
      queue_age_next[append_index] = 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    queue_age <= queue_age_next;
    capture_age <= issue_bypass ? 8'd1 : queue_age[0] + 1'b1;
    grant_age <= capture_age + 1'b1;
  end

  // Count the cycles since the last initial grant issued
  logic [7:0] since_init;
  logic init_near;
  logic [7:0] wait_bound;

  always_ff @(posedge clk) begin
    if (reset | issue_init) begin
      since_init <= 8'd1;
    end else if (since_init != '1) begin
      since_init <= since_init + 1'b1;
    end
  end

  // Allow the longer bound while the initial grants run and until the batches they delayed are written
  // An initial grant takes an issue slot at least every 8 cycles once it is due, and the FIFO takes one
  // entry per two cycles, so freed batches that arrive every two cycles wait behind it. With at most three
  // batches ahead, one initial grant fits among them, and the oldest unit issues within 10 cycles.
  assign init_near = (state == STATE_INIT) | (since_init <= 8'(INIT_GRANT_BOUND));
  assign wait_bound = init_near ? 8'(INIT_GRANT_BOUND) : 8'(GRANT_BOUND);

  // Check the grant bound from the freed unit to the FIFO write
  // A batch that still waits must issue in time for the two pipeline stages after it.
  assert property (@(posedge clk) disable iff (reset | fab_reset)
    (queue_used != '0) |-> (queue_age[0] <= wait_bound - 8'd2));
  assert property (@(posedge clk) disable iff (reset | fab_reset)
    (grant_valid & grant_memory & ~grant_init) |-> (grant_age <= wait_bound));

  // Check that the FIFO is written at most every second cycle
  assert property (@(posedge clk) disable iff (reset | fab_reset) fifo_write |=> ~fifo_write);

endmodule
