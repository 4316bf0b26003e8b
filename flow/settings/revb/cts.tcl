# Clock tree settings of revision B

# Each output's buffer drives its port alone. Release 1.2 put the buffer after the net's driver, so
# 287 outputs fed cells inside the block from the port's net, and the setup of inputs such as
# cfg_arvalid and rx_valid grew with the chip's load on cfg_arready and rx_ready.
set isolate_output_ports 1

# The legalizer still empties a soft channel keepout: on revision B's first placement it left 1,313
# of channel B's 2,383 cells in the channel and moved registers of u_resequencer up to 31 um from
# their clock gate, and clk_core's latest register reached 355.8 ps at SS against 350.
# Without the keepout every cell stays where global placement spread it.
set channel_keepouts remove

# Tree cells in SLVT. On revision B's netlist the LVT trees came out 20 ps later than on its first,
# and in shift mode the latest register stood at 359.9 ps at SS against the limit of 350. SLVT took
# 49 ps off the tree builder's clk_core latency.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_tree_buffers {BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set scan_clock_buffer BUFx12f_ASAP7_75t_SL
