# ECO settings

# Repair margins on extracted routes, in ps
set setup_margin 3
set hold_margin 4

# Rounds of repair and rerouting, each only while a slack is under its margin
set eco_rounds 2
