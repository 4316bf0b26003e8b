# Settings of revision B's second ECO pass, after the hold buffer trim

# Pad hold only where a functional scene misses its margin. The trim stage's repair on global
# routes left the pass-through inputs 0.5 ps short of the 1 ps margin at FF, and a repair over
# every scene then put back 854 buffers, mostly on scan paths, that no scene needs.
set hold_repair_scenes {SS TT FF}

# Hold margin of this pass, in ps. At pt_in_data[0] sign-off read hold 0.9 ps worse than the flow
# at FF, so the few nets that the pass repairs get 2 ps.
set hold_margin 2
