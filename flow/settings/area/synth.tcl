# Synthesis settings of the area-recovered level

# High effort took 834 cells (1.7%) off release 1.1's netlist of 48,959 at the same settings otherwise
set synth_effort high

# Register enables shared by 8 bits or more become clock gates in place of a multiplexer on each
# bit. Release 1.1's netlist at high effort went from 48,125 to 45,114 cells with 356 such gates.
set synth_clock_gate ICGx1_ASAP7_75t_R
set synth_clock_gate_bits 8
