/* Timing model of the layout in ers.def at SS, pins only */
library (ers_SS) {
  time_unit : "1ps";
  cell ("ers") {
    pin("clk_core") {
      direction : input;
    }
    pin("rx_valid") {
      direction : input;
    }
    pin("tx_valid") {
      direction : output;
    }
  }
}
