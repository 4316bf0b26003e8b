# Settings of the functional ECO of release 1.3

# Synthesized flops that the patch may add, and the scan flop that stands in for each
set eco_register_masters {DFFHQNx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R}

# Prefix of every cell and net that the stage adds
set eco_prefix eco2_

# Rounds of relaxation that pull each new cell to the mean of its connections
set eco_placement_rounds 40

# Nets with more pins than this are left out of the pull, as are the clock and scan enable
set eco_placement_fanout 30

# Repair margins on sign-off's extraction, in ps. Hold keeps release 1.2's 1 ps, and setup
# keeps 10, because the new cones are placed among locked cells.
set setup_margin 10
set hold_margin 1

# Rounds of repair and rerouting, each only while a slack is under its margin
set eco_rounds 3

# Scan chains may differ from their mean length by this share
set chain_tolerance 0.10

# Nearest flops of the domain tried as a neighbour in the chain for each new flop
set chain_candidates 200

# Detailed routing passes that may follow the first while violations are left
set extra_route_passes 2
