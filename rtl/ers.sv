// Tunja-ERS top level

module ers
  import ers_pkg::*;
(
  // Clocks and resets
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic clk_fab,
  input  logic scan_clk,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic rst_fab_n,

  // Reassembly input
  input  logic [255:0] rx_data,
  input  logic rx_sop,
  input  logic rx_eop,
  input  logic [4:0] rx_empty,
  input  logic [4:0] rx_src,
  input  logic [2:0] rx_cls,
  input  logic [7:0] rx_seq,
  input  logic [13:0] rx_len,
  input  logic rx_epoch,
  input  logic rx_valid,
  output logic rx_ready,

  // Credit output, grant lane and drop lane
  output logic cr_grant_valid,
  output logic [4:0] cr_grant_src,
  output logic [2:0] cr_grant_cls,
  output logic [9:0] cr_grant_count,
  output logic cr_drop_valid,
  output logic [4:0] cr_drop_src,
  output logic [2:0] cr_drop_cls,
  output logic [9:0] cr_drop_count,
  output logic cr_resync,
  output logic cr_epoch,

  // Egress output
  output logic [255:0] tx_data,
  output logic tx_sop,
  output logic tx_eop,
  output logic [4:0] tx_empty,
  output logic [4:0] tx_src,
  output logic [2:0] tx_cls,
  output logic [13:0] tx_len,
  output logic tx_valid,
  input  logic tx_ready,

  // Pass-through bus
  input  logic [527:0] pt_in_data,
  output logic [527:0] pt_out_data,

  // AXI4-Lite configuration slave
  input  logic [11:0] cfg_awaddr,
  input  logic cfg_awvalid,
  output logic cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0] cfg_wstrb,
  input  logic cfg_wvalid,
  output logic cfg_wready,
  output logic [1:0] cfg_bresp,
  output logic cfg_bvalid,
  input  logic cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic cfg_arvalid,
  output logic cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0] cfg_rresp,
  output logic cfg_rvalid,
  input  logic cfg_rready,

  // Scan
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

endmodule
