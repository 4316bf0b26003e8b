// Packet buffer banks

module ers_buffer
  import ers_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Slot phase
  output logic write_bank,

  // Units from ingress
  input  logic push_valid,
  input  logic [UNIT_BITS-1:0] push_data,
  input  logic [UNIT_INDEX_BITS-1:0] push_index,
  input  logic [31:0] push_link,
  input  logic push_last,
  output logic push_ready,

  // Link writes in the write slot
  output logic link_write_valid,
  output logic [7:0] link_write_address,
  output logic [31:0] link_write_data,
  output logic packet_written,

  // Drain reads in the read slot
  input  logic read_claim,
  input  logic read_valid,
  input  logic [UNIT_INDEX_BITS-1:0] read_index,
  output logic [UNIT_BITS-1:0] read_data
);

  localparam int HALF_BITS = UNIT_BITS / 2;

  logic phase;
  logic [1:0] count;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] entry_load;
  logic [1:0] entry_clk;
  logic [UNIT_BITS-1:0] entry_data [2];
  logic [UNIT_INDEX_BITS-1:0] entry_index [2];
  logic [31:0] entry_link [2];
  logic [1:0] entry_last;
  logic push_fire;
  logic head_bank;
  logic unit_write;
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [7:0] bank_address [2];
  logic [UNIT_BITS-1:0] bank_read_data [2];
  logic [UNIT_BITS-1:0] write_data;
  logic read_issued;
  logic read_bank;
  logic [1:0] capture_load;
  logic [1:0] capture_clk;
  logic [UNIT_BITS-1:0] capture_data [2];
  logic output_bank;

  // Alternate the write and read banks every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign write_bank = phase;

  // Write buffer of two units
  assign head_bank = entry_index[read_pointer][UNIT_INDEX_BITS-1];
  assign unit_write = (count != 2'd0) & (head_bank == phase);
  assign push_ready = (count != 2'd2) | unit_write;
  assign push_fire = push_valid & push_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + {1'b0, push_fire} - {1'b0, unit_write};
      if (push_fire) begin
        write_pointer <= ~write_pointer;
      end
      if (unit_write) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Gate each entry on its load
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign entry_load[entry] = push_fire & (write_pointer == entry);

    ers_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [UNIT_BITS-1:0] stored_data;
    logic [UNIT_INDEX_BITS-1:0] stored_index;
    logic [31:0] stored_link;
    logic stored_last;

    always_ff @(posedge entry_clk[entry]) begin
      stored_data <= push_data;
      stored_index <= push_index;
      stored_link <= push_link;
      stored_last <= push_last;
    end

    assign entry_data[entry] = stored_data;
    assign entry_index[entry] = stored_index;
    assign entry_link[entry] = stored_link;
    assign entry_last[entry] = stored_last;
  end

  // Write the link entry with its unit
  assign link_write_valid = unit_write;
  assign link_write_address = entry_index[read_pointer][7:0];
  assign link_write_data = entry_link[read_pointer];
  assign packet_written = unit_write & entry_last[read_pointer];

  // Drive each bank from its slot
  // The read slot is enabled on the drain's early claim, and the read register loads only on a real read.
  for (genvar bank = 0; bank < 2; bank++) begin : g_slot
    assign bank_write[bank] = (phase == bank);
    assign bank_enable[bank] = bank_write[bank] ? unit_write : read_claim;
    assign bank_address[bank] = bank_write[bank] ? entry_index[read_pointer][7:0] : read_index[7:0];
  end

  assign write_data = entry_data[read_pointer];

  ers_sram #(
    .WORDS(BANK_UNITS),
    .BITS(HALF_BITS)
  ) u_bank0_lo (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[HALF_BITS-1:0]),
    .read_data(bank_read_data[0][HALF_BITS-1:0])
  );

  ers_sram #(
    .WORDS(BANK_UNITS),
    .BITS(HALF_BITS)
  ) u_bank0_hi (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[UNIT_BITS-1:HALF_BITS]),
    .read_data(bank_read_data[0][UNIT_BITS-1:HALF_BITS])
  );

  ers_sram #(
    .WORDS(BANK_UNITS),
    .BITS(HALF_BITS)
  ) u_bank1_lo (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[HALF_BITS-1:0]),
    .read_data(bank_read_data[1][HALF_BITS-1:0])
  );

  ers_sram #(
    .WORDS(BANK_UNITS),
    .BITS(HALF_BITS)
  ) u_bank1_hi (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[UNIT_BITS-1:HALF_BITS]),
    .read_data(bank_read_data[1][UNIT_BITS-1:HALF_BITS])
  );

  // Register read data beside each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_capture
    assign capture_load[bank] = read_issued & (read_bank == bank);

    ers_clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture_load[bank]),
      .scan_en(scan_en),
      .gated_clk(capture_clk[bank])
    );

    logic [UNIT_BITS-1:0] captured;

    always_ff @(posedge capture_clk[bank]) begin
      captured <= bank_read_data[bank];
    end

    assign capture_data[bank] = captured;
  end

  // Track which bank was read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= ~phase;
    output_bank <= read_bank;
  end

  assign read_data = capture_data[output_bank];

endmodule
