# ers scan shift mode

# Times in ps, capacitances in fF
set scan_period 10000.0

# scan_clk
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan mode selects scan_clk at every domain mux. scan_en stays free, so the shift paths,
# the capture paths under scan_clk and the scan_en tree are all timed in this mode.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so the macros take twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Every port at 40% of the scan period
set scan_outside [at_mean_arrival scan_clk]
set scan_budget [expr {0.4 * $scan_period}]
set_input_delay {*}$scan_outside -max $scan_budget [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max $scan_budget [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
