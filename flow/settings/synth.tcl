# Synthesis settings

# Slow corner; flops and clock gates come from the first flavor alone
set synth_corner SS
set synth_flavors {RVT LVT}

# Cells kept out: the platform's small cells, non-scan flops without a twin, latches and negative edges
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF*}

# Effort and threads
set synth_effort medium
