# Integration constraints of the layout in ers.def, shift mode at SS
# ers scan shift mode at SS, with the port budgets counted from the clock ports
create_clock -name clk_core -period 10000.0 [get_ports clk_core]
set_propagated_clock [all_clocks]
# The arrivals count from the clock ports, in ps:
#   clk_core    40.00 early,    48.00 late at u_flop/CLK
set_input_delay -clock clk_core -max 4048.00 [get_ports rx_valid]
set_input_delay -clock clk_core -min 40.00 [get_ports rx_valid]
set_output_delay -clock clk_core -max 3960.00 [get_ports tx_valid]
set_output_delay -clock clk_core -min -48.00 [get_ports tx_valid]
