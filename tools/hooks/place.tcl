# laypnr checks at the end of global placement

# Every register clocked and every endpoint timed. The grid is judged without the cells until
# they are legalized, and slack, hold and limits
# wait for the clock tree and repair.
check_run {clocked timed}
