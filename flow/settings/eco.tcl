# ECO settings

# Repair margins on extracted routes, in ps
set setup_margin 3
set hold_margin 3

# Rounds of repair and rerouting, each only while something fails
set eco_rounds 2
