/* Small model of ers at SS, second release, one value written with a letter O for a zero */
library (ers_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_voltage : 0.63;
  nom_temperature : 100.0;
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,100");
    index_2("0,100");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,100");
    index_2("2,42");
  }
  cell ("ers") {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.6000;
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("875.00");
        }
      }
    }
    bus("rx_seq") {
      bus_type : rx_seq;
      direction : input;
      capacitance : 0.0000;
    pin("rx_seq[0]") {
      direction : input;
      capacitance : 2.7000;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("10,20",\
 "30,40");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("5,4",\
 "3,1");
        }
      }
    }
    pin("rx_seq[1]") {
      direction : input;
      capacitance : 2.5000;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("13,23",\
 "33,4O");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("5,4",\
 "3,2");
        }
      }
    }
    }
    pin("tx_valid") {
      direction : output;
      capacitance : 2.6000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("100,140",\
 "110,150");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 index_2("4,44");
 values("123.5,163.5",\
 "133.5,173.5");
        }
      }
    }
    pin("tx_ready") {
      direction : input;
      capacitance : 2.7000;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("50,60",\
 "70,80");
        }
      }
    }
    pin("cfg_awvalid") {
      direction : input;
      capacitance : 2.6000;
    }
  }
}
