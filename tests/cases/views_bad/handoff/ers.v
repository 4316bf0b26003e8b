// Netlist of the routed layout in ers.def, without physical cells

module ers (clk_core, rx_valid, tx_valid);
  input clk_core;
  input rx_valid;
  output tx_valid;

  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk_core), .D(rx_valid), .QN(tx_valid));
endmodule
