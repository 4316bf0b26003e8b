# Clock tree settings

# Clock muxes: the Manhattan length from the scan_clk buffer to each, and how far apart they
# stand along the edge, in microns
set mux_tap_length 6.0
set mux_spread 2.0
set scan_clock_buffer BUFx12f_ASAP7_75t_L

# Channel keepouts of global placement from here on: soft, or remove
set channel_keepouts soft

# Tree cells
# BUFx12-class buffers in LVT: with RVT the clk_core tree of a stand-in netlist with 12,500
# sinks came out at 390 ps at SS, over the 350 ps limit, and LVT took 50 ps off it.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_tree_buffers {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Clock gates whose registers spread wider than this get a copy for each tile that holds enough
# of them, in microns. A gate of the buffer's entries reached across bank 0 and both its
# channels, and its subtree came out 70 ps late after legalization.
set gate_span_max 60
set gate_tile 40
set gate_tile_min 24

# LVT clock gates, freed for the tree builder's copies
set clock_gate_cells {ICG*_ASAP7_75t_L}

# Leaf clusters stay within this span, in microns. Without a bound the tree of the edge
# columns reached 110 ps of slew at a register.
set sink_cluster_diameter 40

# Options of the layout tool for the tree, which its hook adds to
set clock_tree_options {}

# A root pad stays only if it narrows the joint spread of clk_core and the padded tree by this
# much, in ps
set pad_gain_min 1.0

# Buffer on every port that switches. The functional clock ports drive their muxes alone,
# scan_clk has a buffer of its own, and scan_mode is held in both modes.
set port_buffer BUFx2_ASAP7_75t_R
set scan_input_buffer HB2xp67_ASAP7_75t_R
set unbuffered_ports {clk_core clk_cfg clk_fab scan_clk scan_mode}

# An output that an inverter or a buffer drives alone gets a buffer too (0) or keeps that cell as
# its port cell (1). A level that names a scan_mode buffer places it among scan_mode's loads.
set keep_port_drivers 0
set scan_mode_buffer ""

# Where keep_port_drivers is 1, an output's buffer goes after the driver of its net, so that cells
# inside the block which read the output sit behind the buffer on the port's net (0), or between
# the net and the port, so that the buffer drives the port alone (1)
set isolate_output_ports 0

# Buffer that pads a short tree at its root
set root_pad_buffer BUFx4f_ASAP7_75t_L

# Macro clock pins lead the registers that drive them by this window, in ps
set macro_lead_min 5
set macro_lead_max 25
set macro_lead_tolerance 4

# Each macro clock pin gets a buffer of its own, sized with the tree net that feeds it to
# land in the window. Wire is counted at about 0.3 ps a micron, and distance is weighed
# against the arrival so the buffer does not reach across the die.
set macro_clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set wire_delay_per_um 0.3
set distance_weight 0.1

# Repair margins, in ps. A hold margin of none leaves hold to the later stages.
set setup_margin 10
set hold_margin 8

# Hold buffers, which the platform's list of small cells bars
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# SLVT cells that setup repair may use, the small ones still barred
set repair_flavor_cells {*_ASAP7_75t_SL}
set small_cells {*x1p*_ASAP7* *xp*_ASAP7*}
