# ECO settings

# Repair margins on extracted routes, in ps. The extraction is sign-off's, so hold keeps only
# a small margin for the two timers' own differences; the hold buffer trim keeps the margin of
# each scene (settings/trim.tcl).
set setup_margin 3
set hold_margin 1

# Rounds of repair and rerouting, each only while a slack is under its margin
set eco_rounds 2
