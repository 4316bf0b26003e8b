# Extraction settings

# Extraction of the routed wires: the layout tool's own (layout), or sign-off's (signoff), which
# OpenROAD runs on the layout's DEF with each cut layer at the resistance below, in ohms
set route_extraction layout
set via_resistance {}

# Read the constraints again after each extraction (1), so that the port budgets take their
# reference registers on the extracted tree, as sign-off's do
set reread_constraints 0
