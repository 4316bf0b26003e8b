# Routing settings

# Signals on M2 to M7; M1 holds the cell pins and rails. Clock nets above the leaves run on
# M5 and M6, the layers that the tree was estimated on.
set signal_layers M2-M7
set clock_layers M5-M6

# Global routing capacity kept back on each layer
set layer_adjustments {
  M2 0.25
  M3 0.25
  M4 0.25
  M5 0.25
  M6 0.25
  M7 0.25
}

# Repair margins on global routes, in ps. Hold is repaired only where it misses: what the
# detailed routes move is left to the repair on the extracted routes.
set setup_margin 10
set hold_margin 0

# Share of each slew limit kept in hand when slew is repaired after hold repair, in percent
set slew_margin 3

# Detailed routing starts only within these slacks at global route, in ps
set setup_gate -15
set hold_gate -5
