// Netlist of the routed layout in ers.def, with its tap and supplies

module ers (clk_core, rx_valid, tx_valid, VDD, VSS);
  input clk_core;
  input rx_valid;
  output tx_valid;
  inout VDD;
  inout VSS;

  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk_core), .D(rx_valid), .QN(tx_valid), .VDD(VDD), .VSS(VSS));
  TAPCELL_ASAP7_75t_R tap_0 (.VDD(VDD), .VSS(VSS));
endmodule
