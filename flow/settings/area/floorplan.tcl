# Floorplan settings of the area-recovered level

# Least core width, in microns: the macro row runs 218.578 um from the west column's 15.984 um
# (16.2 um on the column step), and the east column needs a tap row of 14 um beside the 2 um halo.
# 15.984 + 218.578 + 16.0 = 250.562 um, which is 250.992 um on the column step.
set core_width_min 250.992

# Pins in release 1.1's order (pins.tcl)
set keep_pin_order 1
