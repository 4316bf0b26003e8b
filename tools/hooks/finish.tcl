# laypnr checks and GDS at the end of the flow

# Legal, filled cells on a whole grid, every register on a tree and every net routed; router
# violations as in the routing stage
check_run -allow {DRT-9910 DRT-9934 DRT-9919 DRT-9916 DRT-9890} {placement power_grid clocked routed}

# Merge the cell layouts into the GDS with the platform's KLayout layer map
write_gds -tech $platform_dir/KLayout/asap7.lyt \
  -cells [lmap file $cell_gds {file join $platform_dir gds $file}] \
  -allow_empty [join $empty_cells |] $stage_dir/ers.gds
