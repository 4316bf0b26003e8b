// Control outputs after reset, with tx_valid from a flop that no reset reaches

module ers (clk_core, clk_cfg, clk_fab, rst_core_n, rst_cfg_n, rst_fab_n, tx_ready, rx_ready, tx_valid,
    tx_data, cr_grant_valid, cfg_rvalid);
  input clk_core;
  input clk_cfg;
  input clk_fab;
  input rst_core_n;
  input rst_cfg_n;
  input rst_fab_n;
  input tx_ready;
  output rx_ready;
  output tx_valid;
  output [1:0] tx_data;
  output cr_grant_valid;
  output cfg_rvalid;

  wire ready_qn;
  wire valid_qn;
  wire grant_qn;
  wire rvalid_qn;
  wire data_qn_0;
  wire data_qn_1;

  DFFHQNx1_ASAP7_75t_R ready_flop (.CLK(clk_core), .D(rst_core_n), .QN(ready_qn));
  INVx1_ASAP7_75t_R ready_inverter (.A(ready_qn), .Y(rx_ready));
  DFFHQNx1_ASAP7_75t_R valid_flop (.CLK(clk_core), .D(valid_qn), .QN(valid_qn));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_qn), .Y(tx_valid));
  DFFHQNx1_ASAP7_75t_R grant_flop (.CLK(clk_fab), .D(1'b1), .QN(cr_grant_valid));
  DFFHQNx1_ASAP7_75t_R rvalid_flop (.CLK(clk_cfg), .D(1'b1), .QN(cfg_rvalid));
  DFFHQNx1_ASAP7_75t_R data_flop_0 (.CLK(clk_core), .D(data_qn_0), .QN(data_qn_0));
  DFFHQNx1_ASAP7_75t_R data_flop_1 (.CLK(clk_core), .D(data_qn_1), .QN(data_qn_1));
  BUFx2_ASAP7_75t_L data_buffer_0 (.A(data_qn_0), .Y(tx_data[0]));
  BUFx2_ASAP7_75t_SL data_buffer_1 (.A(data_qn_1), .Y(tx_data[1]));

endmodule
