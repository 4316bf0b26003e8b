# Credit FIFO unit of the reset phase test

# Times in ps
set core_period 888.9
set fab_period 1000.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]

# Engine side and credit pins, with the budgets that the block leaves them
set_input_delay 300 -clock clk_core [get_ports write_*]
set_output_delay 450 -clock clk_core [get_ports almost_full]
set_output_delay 450 -clock clk_fab [get_ports cr_*]
set_case_analysis 0 [get_ports scan_mode]

# Resets and crossings, bounded as in the block's functional constraints
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $fab_period -ignore_clock_latency -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports rst_fab_n]

set write_pointer_sync [get_cells {u_credit_fifo.u_write_pointer_sync.first_stage*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $write_pointer_sync
set_false_path -hold -from [get_clocks clk_core] -to $write_pointer_sync

set fifo_storage [get_cells {u_credit_fifo.storage*}]
set_max_delay $fab_period -ignore_clock_latency -from $fifo_storage -to [get_clocks clk_fab]
set_false_path -hold -from $fifo_storage -to [get_clocks clk_fab]

set core_reset_sync [get_cells {u_core_reset_to_fab.first_stage*}]
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks clk_core] -to $core_reset_sync
set_false_path -hold -from [get_clocks clk_core] -to $core_reset_sync

set read_pointer_sync [get_cells {u_credit_fifo.u_read_pointer_sync.first_stage*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk_fab] -to $read_pointer_sync

set fab_reset_sync [get_cells {u_fab_reset_to_core.first_stage*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to $fab_reset_sync
set_false_path -hold -from [get_clocks clk_fab] -to $fab_reset_sync
