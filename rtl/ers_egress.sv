// Egress unpacking and tx registers

module ers_egress
  import ers_pkg::*;
#(
  parameter int EGRESS_UNITS = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Units read out of the buffer
  input  logic unit_valid,
  input  logic [UNIT_BITS-1:0] unit_data,
  input  logic unit_first,
  input  logic unit_last,
  input  logic unit_two_beats,
  input  logic [4:0] unit_empty,
  input  logic [SOURCE_BITS-1:0] unit_src,
  input  logic [CLASS_BITS-1:0] unit_cls,
  input  logic [LENGTH_BITS-1:0] unit_len,
  output logic unit_sent,
  output logic unit_ending,

  // Egress output
  output logic [BEAT_BITS-1:0] tx_data,
  output logic tx_sop,
  output logic tx_eop,
  output logic [4:0] tx_empty,
  output logic [SOURCE_BITS-1:0] tx_src,
  output logic [CLASS_BITS-1:0] tx_cls,
  output logic [LENGTH_BITS-1:0] tx_len,
  output logic tx_valid,
  input  logic tx_ready,

  // Counter events
  output logic count_sent,
  output logic [CLASS_BITS-1:0] count_sent_cls,
  output logic count_tx_beat
);

  localparam int FIFO_UNITS = EGRESS_UNITS - 1;
  localparam int POINTER_BITS = $clog2(FIFO_UNITS);
  localparam int TAG_BITS = 3 + 5 + SOURCE_BITS + CLASS_BITS + LENGTH_BITS;
  localparam int BEAT_TAG_BITS = 3 + 5 + SOURCE_BITS + CLASS_BITS + LENGTH_BITS;

  // Unit FIFO
  logic [UNIT_BITS-1:0] stored_data [FIFO_UNITS];
  logic [TAG_BITS-1:0] stored_tags [FIFO_UNITS];
  logic [FIFO_UNITS-1:0] entry_load;
  logic [FIFO_UNITS-1:0] entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic fifo_empty;
  logic second_beat;
  logic push;
  logic pop;

  // Beat offered to the tx registers
  logic [UNIT_BITS-1:0] source_data;
  logic [TAG_BITS-1:0] source_tags;
  logic source_first;
  logic source_last;
  logic source_two_beats;
  logic [4:0] source_empty;
  logic [SOURCE_BITS-1:0] source_src;
  logic [CLASS_BITS-1:0] source_cls;
  logic [LENGTH_BITS-1:0] source_len;
  logic source_beat;
  logic offer_valid;
  logic offer_end;
  logic [BEAT_BITS-1:0] offer_data;
  logic [BEAT_TAG_BITS-1:0] offer_tags;
  logic take;

  // Output and skid registers
  logic out_valid;
  logic [BEAT_BITS-1:0] out_data;
  logic [BEAT_TAG_BITS-1:0] out_tags;
  logic skid_valid;
  logic [BEAT_BITS-1:0] skid_data;
  logic [BEAT_TAG_BITS-1:0] skid_tags;
  logic out_free;
  logic out_end;
  logic out_waited;
  logic tx_fire;

  // Offer the FIFO head, or the arriving unit when the FIFO is empty
  assign fifo_empty = count == '0;
  assign source_data = fifo_empty ? unit_data : stored_data[read_pointer];
  assign source_tags = fifo_empty ? {unit_first, unit_last, unit_two_beats, unit_empty, unit_src, unit_cls, unit_len} : stored_tags[read_pointer];
  assign {source_first, source_last, source_two_beats, source_empty, source_src, source_cls, source_len} = source_tags;
  assign source_beat = ~fifo_empty & second_beat;
  assign offer_valid = ~fifo_empty | unit_valid;
  assign offer_end = source_beat | ~source_two_beats;
  assign offer_data = source_beat ? source_data[UNIT_BITS-1:BEAT_BITS] : source_data[BEAT_BITS-1:0];
  assign offer_tags = {source_first & ~source_beat, source_last & offer_end, offer_end, source_last & offer_end ? source_empty : 5'd0, source_src, source_cls, source_len};
  assign take = offer_valid & ~skid_valid;

  // Store every arriving unit that the offer does not finish
  assign push = unit_valid & ~(fifo_empty & take & offer_end);
  assign pop = ~fifo_empty & take & offer_end;

  for (genvar entry = 0; entry < FIFO_UNITS; entry++) begin : g_entry
    assign entry_load[entry] = push & (write_pointer == entry);

    ers_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [UNIT_BITS-1:0] entry_data;
    logic [TAG_BITS-1:0] entry_tags;

    always_ff @(posedge entry_clk[entry]) begin
      entry_data <= unit_data;
      entry_tags <= {unit_first, unit_last, unit_two_beats, unit_empty, unit_src, unit_cls, unit_len};
    end

    assign stored_data[entry] = entry_data;
    assign stored_tags[entry] = entry_tags;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      second_beat <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(FIFO_UNITS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(FIFO_UNITS - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
      if (take) begin
        second_beat <= ~offer_end;
      end
    end
  end

  // Drive tx from registers, with a skid register behind them
  assign out_free = ~out_valid | tx_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_tags <= '0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_tags <= skid_tags;
        skid_valid <= 1'b0;
      end else if (take) begin
        out_valid <= 1'b1;
        out_tags <= offer_tags;
      end else begin
        out_valid <= 1'b0;
        out_tags <= '0;
      end
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : offer_data;
    end
    if (~out_free & take) begin
      skid_data <= offer_data;
      skid_tags <= offer_tags;
    end
  end

  assign tx_valid = out_valid;
  assign tx_data = out_data;
  assign {tx_sop, tx_eop, out_end, tx_empty, tx_src, tx_cls, tx_len} = out_tags;

  // Return the credit of a unit when its last beat leaves
  // A last beat that has already waited a cycle is not offered for early reuse of its credit, so a long tx
  // stall does not keep the drain's claim on the read slots.
  assign tx_fire = tx_valid & tx_ready;
  assign unit_sent = tx_fire & out_end;
  assign unit_ending = tx_valid & out_end & ~out_waited;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_waited <= 1'b0;
    end else begin
      out_waited <= tx_valid & ~tx_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_sent <= 1'b0;
      count_tx_beat <= 1'b0;
    end else begin
      count_sent <= tx_fire & tx_eop;
      count_tx_beat <= tx_fire;
    end
  end

  always_ff @(posedge clk) begin
    count_sent_cls <= tx_cls;
  end

  // Check that the drain never overruns the FIFO
  assert property (@(posedge clk) disable iff (reset) push |-> ((count < (POINTER_BITS + 1)'(FIFO_UNITS)) | pop));

endmodule
