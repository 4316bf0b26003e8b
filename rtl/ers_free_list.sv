// Free unit maps

module ers_free_list
  import ers_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // Allocation
  input  logic alloc_follow,
  input  logic [CLASS_BITS-1:0] alloc_class,
  input  logic alloc_previous_bank,
  input  logic alloc_commit,
  output logic [UNIT_INDEX_BITS-1:0] alloc_index,

  // Units read out
  input  logic free_valid,
  input  logic [UNIT_INDEX_BITS-1:0] free_index
);

  logic [BANK_UNITS-1:0] free_map [2];
  logic [7:0] candidate [2];
  logic [1:0] candidate_valid;
  logic [NUM_CLASSES-1:0] last_bank;
  logic [CLASS_SLOTS-1:0] last_bank_slots;
  logic preferred_bank;
  logic chosen_bank;
  logic [1:0] commit_bank;
  logic [BANK_UNITS-1:0] search_map [2];
  logic [1:0] search_found;
  logic [7:0] search_index [2];

  // Find the lowest set bit of four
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

  // Find the lowest set bit of sixteen as a tree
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

  // Choose the bank, alternating per class
  assign last_bank_slots = CLASS_SLOTS'(last_bank);
  assign preferred_bank = alloc_follow ? ~alloc_previous_bank : ~last_bank_slots[alloc_class];
  assign chosen_bank = candidate_valid[preferred_bank] ? preferred_bank : ~preferred_bank;
  assign alloc_index = {chosen_bank, candidate[chosen_bank]};

  always_ff @(posedge clk) begin
    if (reset) begin
      last_bank <= '1;
    end else if (alloc_commit) begin
      last_bank[alloc_class] <= chosen_bank;
    end
  end

  // Search each bank one cycle ahead, past the current candidate
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [15:0] group_any;
    logic [3:0] group_first [16];
    logic [3:0] group;
    localparam logic BANK = bank;

    assign commit_bank[bank] = alloc_commit & (chosen_bank == bank);

    always_comb begin
      search_map[bank] = free_map[bank];
      if (candidate_valid[bank]) begin
        search_map[bank][candidate[bank]] = 1'b0;
      end
    end

    for (genvar index = 0; index < 16; index++) begin : g_group
      assign group_any[index] = |search_map[bank][index*16 +: 16];
      assign group_first[index] = first_of_sixteen(search_map[bank][index*16 +: 16]);
    end

    assign group = first_of_sixteen(group_any);
    assign search_found[bank] = |group_any;
    assign search_index[bank] = {group, group_first[group]};

    always_ff @(posedge clk) begin
      if (reset) begin
        candidate_valid[bank] <= 1'b0;
        candidate[bank] <= 8'd0;
      end else if (commit_bank[bank] | ~candidate_valid[bank]) begin
        candidate_valid[bank] <= search_found[bank];
        candidate[bank] <= search_index[bank];
      end
    end

    // Clear the allocated unit and set the freed one
    always_ff @(posedge clk) begin
      if (reset) begin
        free_map[bank] <= '1;
      end else begin
        for (int index = 0; index < BANK_UNITS; index++) begin
          if (commit_bank[bank] & (candidate[bank] == 8'(index))) begin
            free_map[bank][index] <= 1'b0;
          end else if (free_valid & (free_index == {BANK, index[7:0]})) begin
            free_map[bank][index] <= 1'b1;
          end
        end
      end
    end
  end

  // Check that an allocation always finds a unit
  assert property (@(posedge clk) disable iff (reset) alloc_commit |-> candidate_valid[chosen_bank]);

endmodule
