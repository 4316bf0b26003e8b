// Tunja-ERS shared definitions

package ers_pkg;

  // Traffic classes and sources
  localparam int NUM_CLASSES = 6;
  localparam int CLASS_BITS = 3;
  localparam int CLASS_SLOTS = 1 << CLASS_BITS;
  localparam int NUM_SOURCES = 32;
  localparam int SOURCE_BITS = 5;
  localparam int NUM_VCS = NUM_SOURCES * NUM_CLASSES;

  // Beats, units and buffer
  localparam int BEAT_BITS = 256;
  localparam int UNIT_BITS = 512;
  localparam int UNIT_BYTES = 64;
  localparam int BANK_UNITS = 256;
  localparam int TOTAL_UNITS = 2 * BANK_UNITS;
  localparam int UNIT_INDEX_BITS = 9;
  localparam int LENGTH_BITS = 14;
  localparam int SEQ_BITS = 8;
  localparam int MAX_PACKET_BYTES = 9216;
  localparam int MAX_PACKET_UNITS = 144;
  localparam int WINDOW = 8;

  // Credits
  localparam int CREDIT_COUNT_BITS = 10;
  localparam int OUTSTANDING_BITS = 11;

  // Configuration register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_RESERVE = 12'h010;
  localparam logic [11:0] REG_GAP_TIMEOUT = 12'h014;
  localparam logic [11:0] REG_FLIGHT_TIME = 12'h018;
  localparam logic [11:0] REG_CLASS_BASE = 12'h100;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h200;
  localparam logic [11:0] REG_RX_BEATS = 12'h300;
  localparam logic [11:0] REG_TX_BEATS = 12'h304;
  localparam int CLASS_STRIDE = 32;

  // Offsets within a class block
  localparam logic [4:0] CLASS_CTRL = 5'h00;
  localparam logic [4:0] CLASS_QUANTUM = 5'h04;
  localparam logic [4:0] CLASS_RATE = 5'h08;
  localparam logic [4:0] CLASS_BURST = 5'h0c;
  localparam logic [4:0] CLASS_INIT_GRANT = 5'h10;

  // Offsets within a counter block
  localparam logic [4:0] COUNT_ADMITTED = 5'h00;
  localparam logic [4:0] COUNT_DROPPED = 5'h04;
  localparam logic [4:0] COUNT_SENT = 5'h08;
  localparam logic [4:0] COUNT_LATE = 5'h0c;
  localparam logic [4:0] COUNT_SKIPPED = 5'h10;

  localparam logic [31:0] ID_VALUE = 32'h4552_5301;

endpackage
