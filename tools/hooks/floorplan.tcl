# laypnr checks at the end of the floorplan

# Only the grid is judged here; timing waits for the placement
check_run {power_grid}
