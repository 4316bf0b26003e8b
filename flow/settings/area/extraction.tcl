# Extraction settings of the area-recovered level

# Sign-off's extraction, with each cut layer at the platform's resistance for its estimates
set route_extraction signoff
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set reread_constraints 1
