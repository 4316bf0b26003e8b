// Testbench definitions

package ers_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Sizes of the interface
  localparam int SOURCES = 32;
  // The class count is a parameter of the design, 6 to 8
  localparam int CLASSES = ers_pkg::NUM_CLASSES;
  localparam int VCS = SOURCES * CLASSES;

  // Arrays of queues keep a power-of-two size, because Verilator loses queue elements in others
  localparam int CLASS_SLOTS = 8;
  localparam int VC_SLOTS = SOURCES * CLASS_SLOTS;
  localparam int BEAT_BYTES = 32;
  localparam int UNIT_BYTES = 64;
  localparam int BUFFER_UNITS = 512;
  localparam int MIN_LENGTH = 64;
  localparam int MAX_LENGTH = 9216;
  localparam int MAX_PACKET_UNITS = 144;
  localparam int WINDOW = 8;
  localparam int INIT_CYCLES = 256;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_RESERVE = 12'h010;
  localparam logic [11:0] ADDR_GAP_TIMEOUT = 12'h014;
  localparam logic [11:0] ADDR_FLIGHT_TIME = 12'h018;
  localparam logic [11:0] ADDR_RX_BEATS = 12'h300;
  localparam logic [11:0] ADDR_TX_BEATS = 12'h304;
  localparam logic [31:0] ID_VALUE = 32'h4552_5301;

  localparam int CTRL = 0;
  localparam int QUANTUM = 1;
  localparam int RATE = 2;
  localparam int BURST = 3;
  localparam int INIT_GRANT = 4;

  localparam int ADMITTED = 0;
  localparam int DROPPED = 1;
  localparam int SENT = 2;
  localparam int LATE = 3;
  localparam int SKIPPED = 4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic logic [11:0] class_address(int cls, int field);
    return 12'h100 + 12'(cls * 32 + field * 4);
  endfunction

  function automatic logic [11:0] counter_address(int cls, int counter);
    return 12'h200 + 12'(cls * 32 + counter * 4);
  endfunction

  // Read mask of each configuration register
  function automatic logic [31:0] field_mask(int field);
    case (field)
      CTRL: return 32'h0000_00f1;
      QUANTUM, RATE, BURST: return 32'h0000_ffff;
      INIT_GRANT: return 32'h0000_03ff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_default(int field);
    case (field)
      CTRL: return 32'h0000_0060;
      QUANTUM: return 32'd2048;
      RATE: return 32'h0000_2000;
      BURST: return 32'd16384;
      INIT_GRANT: return 32'd144;
      default: return 32'h0;
    endcase
  endfunction

  // Packet sizes
  function automatic int beats_of(int length);
    return (length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  function automatic int units_of(int length);
    return (length + UNIT_BYTES - 1) / UNIT_BYTES;
  endfunction

  function automatic int empty_of(int length);
    return BEAT_BYTES * beats_of(length) - length;
  endfunction

  function automatic int vc_of(int source, int cls);
    return source * CLASSES + cls;
  endfunction

  // Mix a word so that every bit depends on every input bit
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9e37_79b9;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Beat content: word 0 names the packet and beat, the rest is a hash of both
  function automatic logic [255:0] beat_data(int packet, int beat);
    logic [255:0] data;
    data[31:0] = {4'ha, packet[17:0], beat[9:0]};
    for (int w = 1; w < 8; w++) begin
      data[w*32 +: 32] = mix({packet[17:0], beat[10:0], w[2:0]});
    end
    return data;
  endfunction

  // Valid bytes of a beat, byte 0 in bits 7:0
  function automatic logic [255:0] valid_mask(int empty);
    logic [255:0] mask;
    mask = '1;
    for (int b = 0; b < BEAT_BYTES; b++) begin
      if (b >= BEAT_BYTES - empty) mask[b*8 +: 8] = 8'h00;
    end
    return mask;
  endfunction

endpackage
