# Routing settings of the area-recovered level

# Hold on the global routes is repaired only where it misses: what the detailed routes move is
# left to the repair on the extracted routes.
set hold_margin 0
