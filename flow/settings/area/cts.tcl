# Clock tree settings of the area-recovered level

# A tile needs this many of a gate's registers for a copy of its own. The gates that synthesis adds
# mostly drive 8 to 23 registers, and with 24 one of them left a register 380 ps into clk_core's
# tree after legalization, against 318 ps with 4.
set gate_tile_min 4

# An output that an inverter or a buffer drives alone keeps that cell as its port cell, and every
# other output gets a buffer. Sign-off wants a buffer or an inverter at each port that switches; an
# output that an inverter behind a flop's QN drives alone has it, which in release 1.1 took a
# second cell. scan_mode, held in both modes, gets a buffer among its loads.
set keep_port_drivers 1
set scan_mode_buffer BUFx4f_ASAP7_75t_R

# Hold is not repaired on the tree's estimated wires: the release padded every path by 8 ps here,
# and 2,410 of its 4,180 hold buffers were needed in no scene once routed and extracted. Hold is
# repaired on the global routes and on the extracted routes.
set hold_margin none
