# ECO settings of the area-recovered level

# The extraction is sign-off's, so hold keeps only a small margin for the two timers' own
# differences; the hold buffer trim keeps the margin of each scene (trim.tcl).
set hold_margin 1
