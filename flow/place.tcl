# Global placement of the ers level with scan

set flow_dir $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
read_db $::env(FLOORPLAN_DB)
source $flow_dir/setup.tcl
source_settings place
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl
read_sdc $::env(FUNC_SDC)

# First placement, timed at the slow corner
global_placement -timing_driven -density $placement_density

# Stitch the chains by location, then place the lockup latches and scan buffers among the rest
lassign [stitch_scan_chains $scan_chain_count $scan_domains $scan_band $synchronizer_first_stage] \
  chain_lengths latch_count
global_connect
global_placement -incremental -timing_driven -density $placement_density

# Constraints again on the stitched netlist
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Stop on a fault
check_supplies
check_macros
check_constraints

# Checks of the layout tool, where it has its own
if {[file exists $::env(LAYOUT_HOOKS)/place.tcl]} {
  source $::env(LAYOUT_HOOKS)/place.tcl
}

# Write the database, and the netlist with the scan chains for the equivalence check
write_db $stage_dir/ers.odb
write_def $stage_dir/ers.def
write_verilog $stage_dir/ers.v

# Slack of each clock at the slow corner
proc clock_slack {clock} {
  set worst ""
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay max -corner $::report_corner -to [get_clocks $clock] \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing
}

# Report
set block [ord::get_db_block]
set report [open $stage_dir/report.txt w]
puts $report "Global placement of ers at $report_corner"
puts $report [format "%-10s %10s %12s %8s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [clock_slack $name] worst total failing
  puts $report [format "%-10s %10.1f %12.1f %8d" $name [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}
puts $report "scan chains: [join $chain_lengths { }] flops, $latch_count lockup latches"
close $report
report_design_area >> $stage_dir/report.txt
report_checks -path_delay max -corner $report_corner -group_path_count $report_path_count \
  -format summary >> $stage_dir/report.txt
report_checks -path_delay max -corner $report_corner -group_path_count 3 \
  -fields {slew cap fanout} -digits 1 > $stage_dir/paths.txt
puts "place: written to $stage_dir"
