/* Timing model of the layout in ers.def at SS, its pins and the clock-to-output of tx_valid */
library (ers_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1.5,11.5,46.08");
  }
  cell ("ers") {
    pin("clk_core") {
      direction : input;
    }
    pin("rx_valid") {
      direction : input;
    }
    pin("tx_valid") {
      direction : output;
      capacitance : 1.5;
      max_capacitance : 46.08;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("320,330,360", "325,335,365");
        }
      }
    }
  }
}
