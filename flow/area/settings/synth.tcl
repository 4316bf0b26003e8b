# Synthesis settings

# Slow corner; flops and clock gates come from the first flavor alone
set synth_corner SS
set synth_flavors {RVT LVT}

# Cells kept out: the platform's small cells, non-scan flops without a twin, latches and negative edges
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF*}

# Effort and threads: high effort took 834 cells (1.7%) off release 1.1's netlist of 48,959 at the same
# settings otherwise
set synth_effort high

# Register enables shared by 8 bits or more become clock gates in place of a multiplexer on each
# bit. Release 1.1's netlist at high effort went from 48,125 to 45,114 cells with 356 such gates.
set synth_clock_gate ICGx1_ASAP7_75t_R
set synth_clock_gate_bits 8
