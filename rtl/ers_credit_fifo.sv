// Credit FIFO from clk_core to clk_fab

module ers_credit_fifo (
  // Write side, core clock
  input  logic core_clk,
  input  logic core_reset_retimed,
  input  logic fab_reset_core,
  input  logic write_enable,
  input  logic write_grant_valid,
  input  logic [4:0] write_grant_src,
  input  logic [2:0] write_grant_cls,
  input  logic [9:0] write_grant_count,
  input  logic write_drop_valid,
  input  logic [4:0] write_drop_src,
  input  logic [2:0] write_drop_cls,
  input  logic [9:0] write_drop_count,
  input  logic write_resync,
  input  logic write_epoch,
  output logic almost_full,

  // Read side, fabric clock
  input  logic fab_clk,
  input  logic fab_reset,
  input  logic fab_reset_retimed,
  input  logic core_reset_fab,
  output logic cr_grant_valid,
  output logic [4:0] cr_grant_src,
  output logic [2:0] cr_grant_cls,
  output logic [9:0] cr_grant_count,
  output logic cr_drop_valid,
  output logic [4:0] cr_drop_src,
  output logic [2:0] cr_drop_cls,
  output logic [9:0] cr_drop_count,
  output logic cr_resync,
  output logic cr_epoch
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;
  localparam int INDEX_BITS = POINTER_BITS - 1;
  localparam int PIN_BOUND = 6;

  typedef struct packed {
    logic grant_valid;
    logic [4:0] grant_src;
    logic [2:0] grant_cls;
    logic [9:0] grant_count;
    logic drop_valid;
    logic [4:0] drop_src;
    logic [2:0] drop_cls;
    logic [9:0] drop_count;
    logic resync;
    logic epoch;
  } entry_t;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  entry_t storage [DEPTH];
  entry_t write_entry;
  entry_t read_entry;

  logic core_hold;
  logic core_clear;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer_gray_core;
  logic [POINTER_BITS-1:0] read_pointer_core;
  logic [POINTER_BITS-1:0] used_entries;
  logic write_accepted;

  logic fab_flush;
  logic pin_clear;
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer_gray_fab;
  logic [POINTER_BITS-1:0] read_pointer_gray_next;
  logic entry_available;
  logic grant_present;

  // Pack the entry
  assign write_entry.grant_valid = write_grant_valid;
  assign write_entry.grant_src = write_grant_src;
  assign write_entry.grant_cls = write_grant_cls;
  assign write_entry.grant_count = write_grant_count;
  assign write_entry.drop_valid = write_drop_valid;
  assign write_entry.drop_src = write_drop_src;
  assign write_entry.drop_cls = write_drop_cls;
  assign write_entry.drop_count = write_drop_count;
  assign write_entry.resync = write_resync;
  assign write_entry.epoch = write_epoch;

  // Hold the write side while either side is in reset, and clear it while both are
  // Both resets come from core flops. A reset that reached the write enable between edges
  // could advance some pointer bits and hold others, and the hold would keep that split.
  assign core_hold = core_reset_retimed | fab_reset_core;
  assign core_clear = core_reset_retimed & fab_reset_core;

  // Bring the read pointer into the core clock
  ers_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk(core_clk),
    .reset(1'b0),
    .async_in(read_pointer_gray),
    .sync_out(read_pointer_gray_core)
  );

  assign read_pointer_core = gray_to_binary(read_pointer_gray_core);
  assign write_pointer = gray_to_binary(write_pointer_gray);
  assign used_entries = write_pointer - read_pointer_core;

  // Keep room for the two writes that one check can commit
  assign almost_full = core_hold | (used_entries > POINTER_BITS'(DEPTH - 2));

  assign write_accepted = write_enable & ~core_hold;

  // Store the entry
  always_ff @(posedge core_clk) begin
    if (write_accepted) begin
      storage[write_pointer[INDEX_BITS-1:0]] <= write_entry;
    end
  end

  // Advance the write pointer in Gray code alone
  // A reset of one side holds it, so the read side never sees it move back.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_pointer_gray <= '0;
    end else if (write_accepted) begin
      write_pointer_gray <= binary_to_gray(write_pointer + 1'b1);
    end
  end

  // Bring the write pointer into the fabric clock
  ers_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk(fab_clk),
    .reset(1'b0),
    .async_in(write_pointer_gray),
    .sync_out(write_pointer_gray_fab)
  );

  assign entry_available = read_pointer_gray != write_pointer_gray_fab;
  assign read_pointer = gray_to_binary(read_pointer_gray);
  assign read_entry = storage[read_pointer[INDEX_BITS-1:0]];

  // Flush by catching up with the write pointer
  // The flush loads the read pointer, so it takes the fab reset from flops, as the write side
  // does. The pins are cleared from the fab reset at once.
  assign fab_flush = fab_reset_retimed | core_reset_fab;
  assign pin_clear = fab_reset | fab_flush | ~entry_available;

  always_comb begin
    read_pointer_gray_next = read_pointer_gray;
    if (fab_flush) begin
      read_pointer_gray_next = write_pointer_gray_fab;
    end else if (entry_available) begin
      read_pointer_gray_next = binary_to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge fab_clk) begin
    read_pointer_gray <= read_pointer_gray_next;
  end

  // Register the credit pins
  // A lane shows zeros unless it is valid, and the epoch shows only with a resync.
  // The engine may write a lane 0 count of 0, which carries no grant.
  assign grant_present = read_entry.grant_valid & (read_entry.grant_count != '0);

  always_ff @(posedge fab_clk) begin
    if (pin_clear) begin
      cr_grant_valid <= 1'b0;
      cr_grant_src <= '0;
      cr_grant_cls <= '0;
      cr_grant_count <= '0;
      cr_drop_valid <= 1'b0;
      cr_drop_src <= '0;
      cr_drop_cls <= '0;
      cr_drop_count <= '0;
      cr_resync <= 1'b0;
      cr_epoch <= 1'b0;
    end else begin
      cr_grant_valid <= grant_present;
      cr_grant_src <= grant_present ? read_entry.grant_src : 5'd0;
      cr_grant_cls <= grant_present ? read_entry.grant_cls : 3'd0;
      cr_grant_count <= grant_present ? read_entry.grant_count : 10'd0;
      cr_drop_valid <= read_entry.drop_valid;
      cr_drop_src <= read_entry.drop_valid ? read_entry.drop_src : 5'd0;
      cr_drop_cls <= read_entry.drop_valid ? read_entry.drop_cls : 3'd0;
      cr_drop_count <= read_entry.drop_valid ? read_entry.drop_count : 10'd0;
      cr_resync <= read_entry.resync;
      cr_epoch <= read_entry.resync & read_entry.epoch;
    end
  end

  // Check the write side
  always_ff @(posedge core_clk) begin
    if (!core_clear) begin
      assert (!(write_accepted && used_entries == POINTER_BITS'(DEPTH)))
        else $error("credit FIFO overflow");
    end
  end

  // Count the fab edges since each entry was written
  // The monitor samples the write pointer without a synchronizer, so an entry counts the
  // first fab edge after its write as edge 1. Nothing but the check below reads it.
  logic [POINTER_BITS-1:0] write_pointer_gray_seen;
  logic [POINTER_BITS-1:0] entries_seen;
  logic [7:0] entry_edges [DEPTH];

  assign entries_seen = gray_to_binary(write_pointer_gray_seen) - read_pointer;

  always_ff @(posedge fab_clk) begin
    write_pointer_gray_seen <= write_pointer_gray;
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry_edges
    logic [INDEX_BITS-1:0] place;

    assign place = INDEX_BITS'(slot) - read_pointer[INDEX_BITS-1:0];

    always_ff @(posedge fab_clk) begin
      entry_edges[slot] <= (POINTER_BITS'(place) < entries_seen) ? entry_edges[slot] + 1'b1 : 8'd1;
    end
  end

  // Check that the oldest entry reaches the pins within six fab edges of its write
  // The pins load it at the edge after its read, so it may wait five edges here.
  assert property (@(posedge fab_clk) disable iff (fab_reset | fab_flush)
    (entries_seen != '0) |-> (entry_edges[read_pointer[INDEX_BITS-1:0]] < 8'(PIN_BOUND)));

endmodule
