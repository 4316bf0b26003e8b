// Admission against the dynamic threshold

module ers_admission
  import ers_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // Configuration
  input  logic [NUM_CLASSES-1:0] cfg_lossless,
  input  logic [NUM_CLASSES*4-1:0] cfg_alpha_exp,
  input  logic [9:0] cfg_reserve,

  // Credit engine
  input  logic current_epoch,
  input  logic accept_as_old,

  // Packet at its SOP
  input  logic sop_take,
  input  logic [SOURCE_BITS-1:0] sop_src,
  input  logic [CLASS_BITS-1:0] sop_cls,
  input  logic [LENGTH_BITS-1:0] sop_len,
  input  logic sop_epoch,
  input  logic late,

  // Decision
  output logic decision_stall,
  output logic decision_valid,
  output logic decision_admit,
  output logic decision_keep,
  output logic [7:0] packet_units,
  output logic packet_epoch,
  output logic packet_lossless,

  // Units read out
  input  logic free_valid,
  input  logic [CLASS_BITS-1:0] free_cls,
  input  logic free_epoch,
  input  logic free_lossless,

  // Buffer state
  output logic [9:0] free_units,
  output logic old_epoch_empty,
  output logic old_lossless_empty,

  // Drops to the credit engine
  output logic drop_valid,
  output logic [SOURCE_BITS-1:0] drop_src,
  output logic [CLASS_BITS-1:0] drop_cls,
  output logic [7:0] drop_units,
  output logic drop_epoch,

  // Counter events
  output logic count_admit,
  output logic [CLASS_BITS-1:0] count_admit_cls,
  output logic count_drop,
  output logic [CLASS_BITS-1:0] count_drop_cls,
  output logic count_late,
  output logic [CLASS_BITS-1:0] count_late_cls
);

  // Buffer counts
  logic [9:0] occupancy [NUM_CLASSES];
  logic [9:0] free_count;
  logic [9:0] found_count;
  logic [9:0] lossless_count;
  logic [9:0] epoch_count [2];
  logic [9:0] lossless_epoch_count [2];

  // First stage, at the SOP
  logic [CLASS_SLOTS*4-1:0] alpha_slots;
  logic [CLASS_SLOTS-1:0] lossless_slots;
  logic [9:0] occupancy_slots [CLASS_SLOTS];
  logic [9:0] reserve;
  logic [10:0] reserve_gap;
  logic [9:0] reserve_held;
  logic [10:0] shared_difference;
  logic [9:0] shared_free;
  logic [3:0] exponent;
  logic [7:0] units;
  logic [18:0] threshold;
  logic below_threshold;
  logic fits_shared;

  // Second stage, until decided
  logic deciding;
  logic first_cycle;
  logic late_seen;
  logic [CLASS_BITS-1:0] packet_class;
  logic [SOURCE_BITS-1:0] packet_source;
  logic packet_fits_lossy;
  logic fits_free;
  logic [9:0] added_units;

  // Read the class arrays through every value of the class field, with zeros past the class count
  assign alpha_slots = (CLASS_SLOTS*4)'(cfg_alpha_exp);
  assign lossless_slots = CLASS_SLOTS'(cfg_lossless);

  for (genvar class_index = 0; class_index < CLASS_SLOTS; class_index++) begin : g_slot
    if (class_index < NUM_CLASSES) begin : g_used
      assign occupancy_slots[class_index] = occupancy[class_index];
    end else begin : g_unused
      assign occupancy_slots[class_index] = '0;
    end
  end

  // Work out the shared free space from the counts
  assign reserve = (cfg_reserve > 10'd512) ? 10'd512 : cfg_reserve;
  assign reserve_gap = {1'b0, reserve} - {1'b0, lossless_count};
  assign reserve_held = reserve_gap[10] ? 10'd0 : reserve_gap[9:0];
  assign shared_difference = {1'b0, free_count} - {1'b0, reserve_held};
  assign shared_free = shared_difference[10] ? 10'd0 : shared_difference[9:0];
  assign exponent = (alpha_slots[sop_cls*4 +: 4] > 4'd9) ? 4'd9 : alpha_slots[sop_cls*4 +: 4];
  assign units = sop_len[13:6] + {7'd0, |sop_len[5:0]};

  // Judge a lossy packet against the threshold at the SOP already, from the values the decision would take
  assign threshold = {9'd0, shared_free} << exponent;
  assign below_threshold = {3'd0, occupancy_slots[sop_cls], 6'd0} < threshold;
  assign fits_shared = {2'd0, units} <= shared_free;

  always_ff @(posedge clk) begin
    if (sop_take) begin
      packet_class <= sop_cls;
      packet_source <= sop_src;
      packet_units <= units;
      packet_lossless <= lossless_slots[sop_cls];
      packet_epoch <= accept_as_old ? ~current_epoch : sop_epoch;
      packet_fits_lossy <= below_threshold & fits_shared;
    end
  end

  // Decide in the cycle after the SOP, or wait while a lossless packet does not fit
  always_ff @(posedge clk) begin
    if (reset) begin
      deciding <= 1'b0;
      first_cycle <= 1'b0;
    end else begin
      if (sop_take) begin
        deciding <= 1'b1;
      end else if (decision_valid) begin
        deciding <= 1'b0;
      end
      first_cycle <= sop_take;
    end
  end

  always_ff @(posedge clk) begin
    if (first_cycle) begin
      late_seen <= late;
    end
  end

  assign fits_free = {2'd0, packet_units} <= found_count;

  // End a wait on the late flag only after the first cycle, from its own register, so the memory output never
  // reaches the stall and the beat handshake behind it
  assign decision_stall = deciding & packet_lossless & ~fits_free & ~(~first_cycle & late_seen);
  assign decision_valid = deciding & ~decision_stall;
  assign decision_admit = packet_lossless | packet_fits_lossy;
  assign decision_keep = decision_valid & decision_admit & ~late;
  assign added_units = {2'd0, packet_units};

  // Update the counts
  // Each count forms both outcomes as whole sums that synthesis keeps apart, so the late flag from the state memory
  // only selects between them and never enters an adder.
  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_occupancy
    (* keep *) logic [9:0] without;
    (* keep *) logic [9:0] with_packet;

    assign without = occupancy[class_index] - {9'd0, free_valid & (free_cls == class_index)};
    assign with_packet = without + added_units;

    always_ff @(posedge clk) begin
      if (reset) begin
        occupancy[class_index] <= 10'd0;
      end else if (decision_keep & (packet_class == class_index)) begin
        occupancy[class_index] <= with_packet;
      end else begin
        occupancy[class_index] <= without;
      end
    end
  end

  for (genvar epoch = 0; epoch < 2; epoch++) begin : g_epoch
    (* keep *) logic [9:0] without;
    (* keep *) logic [9:0] with_packet;
    (* keep *) logic [9:0] lossless_without;
    (* keep *) logic [9:0] lossless_with;

    assign without = epoch_count[epoch] - {9'd0, free_valid & (free_epoch == epoch)};
    assign with_packet = without + added_units;
    assign lossless_without = lossless_epoch_count[epoch] - {9'd0, free_valid & free_lossless & (free_epoch == epoch)};
    assign lossless_with = lossless_without + added_units;

    always_ff @(posedge clk) begin
      if (reset) begin
        epoch_count[epoch] <= 10'd0;
        lossless_epoch_count[epoch] <= 10'd0;
      end else if (decision_keep & (packet_epoch == epoch)) begin
        epoch_count[epoch] <= with_packet;
        lossless_epoch_count[epoch] <= packet_lossless ? lossless_with : lossless_without;
      end else begin
        epoch_count[epoch] <= without;
        lossless_epoch_count[epoch] <= lossless_without;
      end
    end
  end

  (* keep *) logic [9:0] free_without;
  (* keep *) logic [9:0] free_with;
  (* keep *) logic [9:0] lossless_without;
  (* keep *) logic [9:0] lossless_with;

  assign free_without = free_count + {9'd0, free_valid};
  assign free_with = free_without - added_units;
  assign lossless_without = lossless_count - {9'd0, free_valid & free_lossless};
  assign lossless_with = lossless_without + added_units;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 10'd512;
      lossless_count <= 10'd0;
    end else begin
      free_count <= decision_keep ? free_with : free_without;
      lossless_count <= (decision_keep & packet_lossless) ? lossless_with : lossless_without;
    end
  end

  // Count a freed unit for a lossless fit one cycle after free_count does
  // The free list finds a freed unit only in the second cycle after it is read out, so a waiting packet admitted
  // on free_count alone could allocate a unit that has no candidate yet.
  (* keep *) logic [9:0] found_with;

  assign found_with = free_count - added_units;

  always_ff @(posedge clk) begin
    if (reset) begin
      found_count <= 10'd512;
    end else begin
      found_count <= decision_keep ? found_with : free_count;
    end
  end

  assign free_units = free_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      old_epoch_empty <= 1'b1;
      old_lossless_empty <= 1'b1;
    end else begin
      old_epoch_empty <= epoch_count[~current_epoch] == 10'd0;
      old_lossless_empty <= lossless_epoch_count[~current_epoch] == 10'd0;
    end
  end

  // Report drops and count the outcome
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_valid <= 1'b0;
      count_admit <= 1'b0;
      count_drop <= 1'b0;
      count_late <= 1'b0;
    end else begin
      drop_valid <= decision_valid & ~decision_keep;
      count_admit <= decision_keep;
      count_drop <= decision_valid & ~decision_admit & ~late;
      count_late <= decision_valid & late;
    end
  end

  always_ff @(posedge clk) begin
    drop_src <= packet_source;
    drop_cls <= packet_class;
    drop_units <= packet_units;
    drop_epoch <= packet_epoch;
    count_admit_cls <= packet_class;
    count_drop_cls <= packet_class;
    count_late_cls <= packet_class;
  end

endmodule
