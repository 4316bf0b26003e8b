# Integration constraints of the layout in ers.def, functional mode at SS
# ers functional mode at SS, with the port budgets counted from the clock ports
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_propagated_clock [all_clocks]
# The arrivals count from the clock ports, in ps:
#   clk_core    40.00 early,    48.00 late at u_flop/CLK
set_input_delay -clock clk_core -max 403.00 [get_ports rx_valid]
set_input_delay -clock clk_core -min 40.00 [get_ports rx_valid]
set_output_delay -clock clk_core -max 405.00 [get_ports tx_valid]
set_output_delay -clock clk_core -min -48.00 [get_ports tx_valid]
