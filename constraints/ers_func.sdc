# ers functional mode

# Times in ps, capacitances in fF
set core_period 888.9
set cfg_period 1777.8
set fab_period 1000.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
# The clock controller divides clk_core by two and delivers it edge-aligned on its own port.
# No path joins the two ports inside the block, so a generated clock would have no master
# latency once clocks propagate: the divided clock is declared on its port with the rising
# edge of clk_core, and the timer relates the two as synchronous clocks.
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 $core_period] [get_ports clk_cfg]
set_clock_uncertainty -setup 40 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# clk_fab
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode selects the functional clocks at the muxes and keeps scan shift off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk and the scan inputs low outside scan mode
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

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

# Reassembly input, north
set core_outside [at_mean_arrival clk_core]
set rx_inputs [get_ports {rx_data* rx_sop rx_eop rx_empty* rx_src* rx_cls* rx_seq* rx_len* rx_epoch rx_valid}]
set_input_delay {*}$core_outside -max 355 $rx_inputs
set_input_delay {*}$core_outside -min 0 $rx_inputs
set_output_delay {*}$core_outside -max 355 [get_ports rx_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rx_ready]

# Egress output, south
set tx_outputs [get_ports {tx_data* tx_sop tx_eop tx_empty* tx_src* tx_cls* tx_len* tx_valid}]
set_output_delay {*}$core_outside -max 445 $tx_outputs
set_output_delay {*}$core_outside -min 0 $tx_outputs
set_input_delay {*}$core_outside -max 445 [get_ports tx_ready]
set_input_delay {*}$core_outside -min 0 [get_ports tx_ready]

# Scan outputs, south
# Nothing reads scan_out in functional mode, and a chain may end in any domain, so the scan
# outputs are bounded like asynchronous outputs and not held.
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Credit output, north
set fab_outside [at_mean_arrival clk_fab]
set_output_delay {*}$fab_outside -max 450 [get_ports cr_*]
set_output_delay {*}$fab_outside -min 0 [get_ports cr_*]

# Pass-through input, west
set_input_delay {*}$fab_outside -max 500 [get_ports pt_in_data*]
set_input_delay {*}$fab_outside -min 0 [get_ports pt_in_data*]

# Pass-through output, east
set_output_delay {*}$fab_outside -max 550 [get_ports pt_out_data*]
set_output_delay {*}$fab_outside -min 0 [get_ports pt_out_data*]

# AXI4-Lite slave, east
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready cfg_araddr* cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready cfg_rdata* cfg_rresp* cfg_rvalid}]
set_input_delay {*}$cfg_outside -max 710 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 710 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Resets
# Each reset is asserted asynchronously and released through its own two-flop synchronizer,
# so only the wire to the first stages needs a bound, and hold has no meaning there.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]
set_max_delay $fab_period -ignore_clock_latency -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports rst_fab_n]

# Credit FIFO, core to fab
# The write pointer is held in Gray code alone and crosses into a two-flop synchronizer. It
# can move at every clk_core edge, so its bits must reach the first stage within one core
# period of each other, or the fab side could catch two moves at once. The crossing is
# bounded to that and not held.
set write_pointer_sync [get_cells {u_credit_fifo.u_write_pointer_sync.first_stage*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $write_pointer_sync
set_false_path -hold -from [get_clocks clk_core] -to $write_pointer_sync

# An entry is written at the core edge that moves the write pointer. The pointer takes two
# fab edges through the synchronizer and the credit pins load the entry at the next one, so
# the entry has at least two fab periods. It is bounded to one fab period and not held,
# because an entry is written again only after the read pointer has passed it and crossed
# back to the core side.
set fifo_storage [get_cells {u_credit_fifo.storage*}]
set_max_delay $fab_period -ignore_clock_latency -from $fifo_storage -to [get_clocks clk_fab]
set_false_path -hold -from $fifo_storage -to [get_clocks clk_fab]

# Core reset to fab
# The core reset reaches the fab side of the FIFO through a two-flop synchronizer. The wire
# is bounded to one fab period, so the fab side follows within three fab edges.
set core_reset_sync [get_cells {u_core_reset_to_fab.first_stage*}]
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks clk_core] -to $core_reset_sync
set_false_path -hold -from [get_clocks clk_core] -to $core_reset_sync

# Credit FIFO, fab to core
# The read pointer is held in Gray code alone and crosses back into a two-flop synchronizer
# on clk_core. It moves at most once a fab period, and the shorter core period bounds the
# spread of its bits.
set read_pointer_sync [get_cells {u_credit_fifo.u_read_pointer_sync.first_stage*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk_fab] -to $read_pointer_sync

# Fab reset to core
# The fab reset reaches the credit engine and the FIFO's core side through a two-flop
# synchronizer, whose output holds the FIFO's write pointer from a core flop.
set fab_reset_sync [get_cells {u_fab_reset_to_core.first_stage*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to $fab_reset_sync
set_false_path -hold -from [get_clocks clk_fab] -to $fab_reset_sync

# Scan lockup latches
# Where a chain passes from one domain into the next, the lockup latch that the stitching adds
# launches into a scan input of the other domain. Functional mode never captures that input, so
# the hop is only bounded. The latches exist once the chains are stitched.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay $core_period -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}
