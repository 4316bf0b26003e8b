# Floorplan settings

# Outline
set core_utilization 0.52
set core_aspect 1.5
set core_margin 2.16

# Least core width, in microns, where the utilization would give less (0 sets none)
set core_width_min 0

# Macro row, west to east
# A column lists its macros from south to north as {instance master orientation}.
# Every fakeram has its pins on its west edge (M4): MY turns them to the east.
set macro_row {
  {{u_bank0_lo fakeram7_256x256 MY}}
  channel
  {{u_bank0_hi fakeram7_256x256 R0}}
  {{u_link0 fakeram7_256x32 MY} {u_link1 fakeram7_256x32 MY}}
  channel
  {{u_reseq_state fakeram_256x128 R0}}
  {{u_bank1_lo fakeram7_256x256 MY}}
  channel
  {{u_bank1_hi fakeram7_256x256 R0}}
}
# Bank 0 faces channel A from both sides, the link memories and the resequencer state face
# channel B, and bank 1 faces channel C. Backs of macros abut, so no row is cut off between them.
set channel_width 20.0
set west_column 16.2

# The credit memory sits against the north edge, its pins (west) facing the credit engine
set credit_memory {u_credit_state fakeram7_128x64 R0}
set credit_memory_x 0.62

# Pass-through registers: the west stage in the west column, the east stage in the east column
set edge_registers {
  west {u_passthrough.west_data*}
  east {u_passthrough.pt_out_data*}
}

# Rows beside a macro and the macro grid keep this margin
set macro_halo 2.0

# Rows shorter than this beside a macro get no tap, and the outline must avoid them
set tap_row_min 14.0
set tap_distance 25.0

# Channels stay half free for the read registers, clock gates and hold buffers
set channel_density 50

# Pins go by edge as below (0), or keep the edge, layer and order of an earlier release that the
# level's pins.tcl lists (1)
set keep_pin_order 0

# Pins by edge: north and south on M5 and M7, east on M4 and M6 (the west edge holds only
# the pass-through inputs, placed below)
set pin_edges {
  top {rx_* rst_*}
  bottom {tx_* scan_mode scan_en scan_in* scan_out*}
  right {cfg_*}
}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}

# Clock pins gather in the middle of the north edge, each mux close to its pin
set clock_pins {clk_core clk_cfg clk_fab scan_clk}
set clock_pin_span 20.0

# Pass-through pins spread evenly down the west and east edges, each output level with its
# input, on M6, so every bit crosses the core on one track, over the macro row too
set pass_through_buses {pt_in_data pt_out_data}
set pass_through_layer M6

# Credit pins on the north edge above the credit memory
set credit_pin_span 40.0
