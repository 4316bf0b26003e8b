# Hold buffer trim settings

# Hold margin of each scene, in ps. The flow extracts as sign-off does, and on the first layout
# of this level the two timers then gave the same hold slack to within 0.1 ps at FF; on the
# layout tool's own extraction sign-off read hold up to 10.4 ps worse at FF. A hold buffer stays
# only where its path, without it, would come within this margin of a miss in some scene.
set trim_margins {SS 1 TT 1 FF 1 shift_SS 1 shift_TT 1 shift_FF 1}

# Wire delay that taking a buffer out may add to its path, in ps, kept in hand besides the margin
set trim_guard 1.0

# Rounds of removal and rerouting
set trim_rounds 3
