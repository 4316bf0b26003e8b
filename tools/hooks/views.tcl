# laypnr checks of the hand-off views

# The timing model leaves out the exceptions that end inside the block (LPN-0006): the
# synchronizer bounds and the scan-output bound are then timed as plain paths, which only
# makes the model stricter than the block.
check_run -allow {LPN-0006} {}
