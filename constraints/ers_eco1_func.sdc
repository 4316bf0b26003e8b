# ers_eco1 functional mode, read after ers_func.sdc

# Times in ps
set core_period 888.9
set fab_period 1000.0

# Cfg reset to fab
# The cfg reset reaches the fab side through a two-flop synchronizer, whose output clears the
# epoch at the pins only while the core and fab resets are asserted too. The wire is bounded
# to one fab period, so the fab side follows within three fab edges, and not held.
set cfg_reset_sync [get_cells {u_cfg_reset_to_fab.first_stage*}]
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks clk_cfg] -to $cfg_reset_sync
set_false_path -hold -from [get_clocks clk_cfg] -to $cfg_reset_sync

# Epoch at the pins, fab to core
# The epoch that the next resync carries changes only when a resync reaches the pins, long
# before the engine reads it for the next one, and crosses into a two-flop synchronizer on
# clk_core. The wire is bounded to one core period and not held.
set next_epoch_sync [get_cells {u_credit_fifo.u_next_epoch_sync.first_stage*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to $next_epoch_sync
set_false_path -hold -from [get_clocks clk_fab] -to $next_epoch_sync
