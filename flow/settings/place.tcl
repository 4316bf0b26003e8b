# Placement settings

# Cells fill about a third of the free rows: spread them to this density
set placement_density 0.55

# Scan chains: twelve, stitched by location within one clock domain where possible
set scan_chain_count 12
set scan_domains {clk_core clk_cfg clk_fab}
set scan_band 10.8
set synchronizer_first_stage {*.first_stage*}

# Timing report
set report_corner SS
set report_path_count 10
