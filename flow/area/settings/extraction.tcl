# Extraction settings

# Resistance of one cut on each via layer, in ohms: the platform's values for its estimates,
# which the extraction of the routed wires takes too (extract.tcl)
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
