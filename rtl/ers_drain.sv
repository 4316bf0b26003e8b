// Drain scheduler and unit reader

module ers_drain
  import ers_pkg::*;
#(
  parameter int EGRESS_UNITS = 4
) (
  input  logic clk,
  input  logic reset,

  // Configuration
  input  logic [NUM_CLASSES*16-1:0] cfg_quantum,
  input  logic [NUM_CLASSES*16-1:0] cfg_rate,
  input  logic [NUM_CLASSES*16-1:0] cfg_burst,

  // Class queues and link output
  input  logic write_bank,
  input  logic [NUM_CLASSES-1:0] queue_valid,
  input  logic [NUM_CLASSES*UNIT_INDEX_BITS-1:0] queue_head,
  input  logic [31:0] link_data,

  // Unit read, with the state behind the claim of the read slot
  output logic claim_busy,
  output logic [CLASS_BITS-1:0] claim_class,
  output logic claim_select_valid,
  output logic [CLASS_BITS-1:0] claim_select_class,
  output logic claim_credit,
  output logic read_valid,
  output logic [UNIT_INDEX_BITS-1:0] read_index,
  output logic [CLASS_BITS-1:0] read_class,

  // Unit description, aligned with the buffer read data
  output logic unit_valid,
  output logic unit_first,
  output logic unit_last,
  output logic unit_two_beats,
  output logic [4:0] unit_empty,
  output logic [SOURCE_BITS-1:0] unit_src,
  output logic [CLASS_BITS-1:0] unit_cls,
  output logic [LENGTH_BITS-1:0] unit_len,
  input  logic unit_sent,
  input  logic unit_ending,

  // Units freed
  output logic unit_freed,
  output logic [UNIT_INDEX_BITS-1:0] freed_index,
  output logic [SOURCE_BITS-1:0] freed_src,
  output logic [CLASS_BITS-1:0] freed_cls,
  output logic freed_epoch,
  output logic freed_lossless
);

  localparam int TOKEN_BITS = 26;
  localparam int DEFICIT_BITS = 18;
  localparam int CREDIT_BITS = $clog2(EGRESS_UNITS + 1);

  // Egress credit
  logic [CREDIT_BITS-1:0] credit_count;
  logic credit_ok;

  // Packet walk
  logic active;
  logic [7:0] remaining;
  logic [CLASS_BITS-1:0] packet_class;
  logic [LENGTH_BITS-1:0] packet_length;
  logic [SOURCE_BITS-1:0] packet_source;
  logic packet_epoch;
  logic packet_lossless;
  logic read_done;
  logic read_head;
  logic read_last;
  logic [UNIT_INDEX_BITS-1:0] read_done_index;
  logic [CLASS_BITS-1:0] read_done_class;
  logic head_now;
  logic [LENGTH_BITS-1:0] link_length;
  logic head_more;
  logic [7:0] head_units;
  logic [7:0] units_left;
  logic in_packet;
  logic [CLASS_BITS-1:0] candidate_class;
  logic [CLASS_SLOTS*UNIT_INDEX_BITS-1:0] head_slots;
  logic [CLASS_SLOTS-1:0] valid_slots;
  logic [UNIT_INDEX_BITS-1:0] continue_index;
  logic [UNIT_INDEX_BITS-1:0] start_index;
  logic candidate_ok;

  // Unit description
  logic [LENGTH_BITS-1:0] length;
  logic [7:0] units;
  logic [8:0] beats;
  logic last;

  // Scheduler
  logic signed [TOKEN_BITS-1:0] tokens [NUM_CLASSES];
  logic signed [DEFICIT_BITS-1:0] deficit [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] eligible;
  logic [CLASS_BITS-1:0] turn;
  logic stay;
  logic any_eligible;
  logic [CLASS_BITS-1:0] next_turn;
  logic [NUM_CLASSES-1:0] next_turn_select;
  logic [NUM_CLASSES-1:0] visited;
  logic move;
  logic signed [DEFICIT_BITS-1:0] turn_value [NUM_CLASSES];
  (* keep *) logic signed [DEFICIT_BITS-1:0] kept_deficit [NUM_CLASSES];
  (* keep *) logic signed [DEFICIT_BITS-1:0] turn_deficit [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] positive;
  logic [NUM_CLASSES-1:0] turn_positive;
  logic [NUM_CLASSES-1:0] after_turn;
  logic select_valid;
  logic [CLASS_BITS-1:0] select_class;
  logic [NUM_CLASSES-1:0] charge_hit;
  logic [LENGTH_BITS-1:0] charge_length;

  // Count units read and not yet sent
  // A unit's credit returns in the cycle its last beat leaves, so tx_ready reaches the read enable within the cycle.
  // The slot claim counts that credit while the last beat is offered on tx, so tx_ready stays out of the
  // arbitration, and the read reuses it only when the claim did.
  assign credit_ok = (credit_count != '0) | (unit_sent & unit_ending);
  assign claim_credit = (credit_count != '0) | unit_ending;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= CREDIT_BITS'(EGRESS_UNITS);
    end else begin
      credit_count <= credit_count + CREDIT_BITS'(unit_sent) - CREDIT_BITS'(read_valid);
    end
  end

  // Learn the length of a packet from its head entry
  assign head_now = read_done & read_head;
  assign link_length = link_data[22:9];
  assign head_more = link_data[30];
  assign head_units = link_length[13:6] + {7'd0, |link_length[5:0]};
  assign units_left = head_now ? head_units - 8'd1 : (active ? remaining : 8'd0);
  assign in_packet = head_now ? head_more : (active & (remaining != 8'd0));

  // Continue the packet or start the selected class, reading the queues through every value of the class field
  assign head_slots = (CLASS_SLOTS*UNIT_INDEX_BITS)'(queue_head);
  assign valid_slots = CLASS_SLOTS'(queue_valid);
  assign continue_index = head_slots[packet_class*UNIT_INDEX_BITS +: UNIT_INDEX_BITS];
  assign start_index = head_slots[select_class*UNIT_INDEX_BITS +: UNIT_INDEX_BITS];
  assign candidate_class = in_packet ? packet_class : select_class;
  assign read_index = in_packet ? continue_index : start_index;
  assign read_class = candidate_class;
  assign candidate_ok = in_packet | (select_valid & valid_slots[select_class]);
  assign read_valid = credit_ok & candidate_ok & (read_index[UNIT_INDEX_BITS-1] != write_bank);
  // Hand the link manager what it needs to claim the read slot beside the memories
  assign claim_busy = (active & (remaining != 8'd0)) | head_now;
  assign claim_class = packet_class;
  assign claim_select_valid = select_valid;
  assign claim_select_class = select_class;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= read_valid;
      if (read_valid & ~in_packet) begin
        active <= 1'b0;
      end else if (head_now) begin
        active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_done_index <= read_index;
      read_done_class <= candidate_class;
      read_head <= ~in_packet;
      read_last <= units_left == 8'd1;
      remaining <= units_left - 8'd1;
    end else if (head_now) begin
      remaining <= units_left;
    end
    if (read_valid & ~in_packet) begin
      packet_class <= select_class;
    end
    if (head_now) begin
      packet_length <= link_length;
      packet_source <= link_data[27:23];
      packet_epoch <= link_data[28];
      packet_lossless <= link_data[29];
    end
  end

  // Describe the unit read last cycle
  assign length = head_now ? link_length : packet_length;
  assign units = length[13:6] + {7'd0, |length[5:0]};
  assign beats = length[13:5] + {8'd0, |length[4:0]};
  assign last = read_head ? (units == 8'd1) : read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_valid <= 1'b0;
      unit_freed <= 1'b0;
    end else begin
      unit_valid <= read_done;
      unit_freed <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    unit_first <= read_head;
    unit_last <= last;
    unit_two_beats <= ~last | ~beats[0];
    unit_empty <= last ? 5'd0 - length[4:0] : 5'd0;
    unit_src <= head_now ? link_data[27:23] : packet_source;
    unit_cls <= read_done_class;
    unit_len <= length;
    freed_index <= read_done_index;
    freed_src <= head_now ? link_data[27:23] : packet_source;
    freed_cls <= read_done_class;
    freed_epoch <= head_now ? link_data[28] : packet_epoch;
    freed_lossless <= head_now ? link_data[29] : packet_lossless;
  end

  // Charge the bucket and deficit once the length is known
  always_ff @(posedge clk) begin
    if (reset) begin
      charge_hit <= '0;
    end else begin
      charge_hit <= head_now ? NUM_CLASSES'(1) << read_done_class : '0;
    end
  end

  always_ff @(posedge clk) begin
    charge_length <= link_length;
  end

  // Fill each bucket up to its burst
  // The overflow test and both outcomes are three-input sums side by side, not a chain of adders.
  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_bucket
    logic signed [TOKEN_BITS-1:0] rate;
    logic signed [TOKEN_BITS-1:0] depth;
    logic signed [TOKEN_BITS-1:0] cost;
    logic signed [TOKEN_BITS-1:0] excess;
    (* keep *) logic signed [TOKEN_BITS-1:0] topped;
    (* keep *) logic signed [TOKEN_BITS-1:0] kept;

    assign rate = TOKEN_BITS'(cfg_rate[class_index*16 +: 16]);
    assign depth = TOKEN_BITS'({cfg_burst[class_index*16 +: 16], 8'd0});
    assign cost = charge_hit[class_index] ? TOKEN_BITS'({charge_length, 8'd0}) : '0;
    assign excess = tokens[class_index] + rate + ~depth;
    assign topped = depth - cost;
    assign kept = tokens[class_index] + rate - cost;

    always_ff @(posedge clk) begin
      if (reset) begin
        tokens[class_index] <= depth;
      end else if (~excess[TOKEN_BITS-1]) begin
        tokens[class_index] <= topped;
      end else begin
        tokens[class_index] <= kept;
      end
    end

    assign eligible[class_index] = queue_valid[class_index] & ~tokens[class_index][TOKEN_BITS-1];
  end

  // Form each class's new-turn deficit ahead of the choice
  // The new-turn value takes the charge off the quantum first, and both sums are kept whole, so the choice of the
  // round robin only selects between two finished sums.
  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_turn_value
    logic signed [DEFICIT_BITS-1:0] carried;
    logic signed [DEFICIT_BITS-1:0] quantum;
    logic signed [DEFICIT_BITS-1:0] cost;
    logic signed [DEFICIT_BITS-1:0] quantum_left;

    assign positive[class_index] = ~deficit[class_index][DEFICIT_BITS-1] & (deficit[class_index] != '0);
    assign carried = positive[class_index] ? DEFICIT_BITS'(0) : deficit[class_index];
    assign quantum = DEFICIT_BITS'(cfg_quantum[class_index*16 +: 16]);
    assign cost = charge_hit[class_index] ? DEFICIT_BITS'(charge_length) : '0;
    assign quantum_left = quantum - cost;
    assign turn_value[class_index] = carried + quantum;
    assign kept_deficit[class_index] = deficit[class_index] - cost;
    assign turn_deficit[class_index] = carried + quantum_left;
    assign turn_positive[class_index] = ~turn_value[class_index][DEFICIT_BITS-1] & (turn_value[class_index] != '0);
  end

  // Mark the classes after the one in turn
  assign after_turn = ~((NUM_CLASSES'(2) << turn) - NUM_CLASSES'(1));

  // Move the turn past classes that a quantum leaves non-positive
  always_comb begin
    logic [NUM_CLASSES-1:0] ready;
    logic [NUM_CLASSES-1:0] ready_later;
    logic [NUM_CLASSES-1:0] up_to_chosen;
    ready = eligible & turn_positive;
    ready_later = ready & after_turn;
    if (ready_later != '0) begin
      next_turn_select = ready_later & (~ready_later + 1'b1);
    end else begin
      next_turn_select = ready & (~ready + 1'b1);
    end
    up_to_chosen = next_turn_select | (next_turn_select - 1'b1);
    if (next_turn_select == '0) begin
      visited = eligible;
    end else if ((next_turn_select & after_turn) != '0) begin
      visited = eligible & after_turn & up_to_chosen;
    end else begin
      visited = eligible & (after_turn | up_to_chosen);
    end
    next_turn = turn;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (next_turn_select[class_index]) begin
        next_turn = CLASS_BITS'(class_index);
      end
    end
  end

  assign stay = |(CLASS_SLOTS'(eligible & positive) & (CLASS_SLOTS'(1) << turn));
  assign any_eligible = |eligible;
  assign move = ~stay & any_eligible;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= '0;
      select_valid <= 1'b0;
      select_class <= '0;
    end else if (stay) begin
      select_valid <= 1'b1;
      select_class <= turn;
    end else if (any_eligible) begin
      turn <= next_turn;
      select_valid <= next_turn_select != '0;
      select_class <= next_turn;
    end else begin
      select_valid <= 1'b0;
    end
  end

  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_deficit
    always_ff @(posedge clk) begin
      if (reset) begin
        deficit[class_index] <= '0;
      end else if (move & visited[class_index]) begin
        deficit[class_index] <= turn_deficit[class_index];
      end else begin
        deficit[class_index] <= kept_deficit[class_index];
      end
    end
  end

endmodule
