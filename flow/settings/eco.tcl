# ECO settings

# Repair margins on extracted routes, in ps. Sign-off's extraction read hold 4 ps worse than
# the router's at the fast corner, so hold is padded to 8 ps here.
set setup_margin 3
set hold_margin 8

# Rounds of repair and rerouting, each only while a slack is under its margin
set eco_rounds 2
