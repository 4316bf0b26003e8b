# Routing of the ers level

set flow_dir $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
read_db $::env(CTS_DB)
source $flow_dir/setup.tcl
source_settings cts route
source $flow_dir/backend.tcl
load_modes

# Checks and options of the layout tool, where it has its own
if {[file exists $::env(LAYOUT_HOOKS)/route.tcl]} {
  source $::env(LAYOUT_HOOKS)/route.tcl
}

# Layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route, stopping on overflow
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_report $stage_dir/global_before_repair.txt "Global route of ers, before repair"

# Repair setup and hold on the global routes, then route the changed nets again
global_route -start_incremental
unset_dont_use $repair_flavor_cells
set_dont_use $small_cells
repair_design
repair_timing -setup -setup_margin $setup_margin
set_dont_use $repair_flavor_cells
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_buffers

# Hold buffers are weak, and one that drives a long net can pass the slew limit at SS. Slew
# is repaired with a margin, and what that costs hold is left to the ECO on extracted wires.
repair_design -slew_margin $slew_margin
buffer_bare_inputs $port_buffer $unbuffered_ports
keep_in_regions
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_db $stage_dir/ers_global.odb
write_stage_report $stage_dir/global.txt "Global route of ers, after repair"

# Go on to detailed routing only with timing nearly met
lassign [scene_slack SS max] setup_worst
set hold_worst [tcl::mathfunc::min {*}[lmap scene {SS TT FF shift_SS shift_TT shift_FF} {lindex [scene_slack $scene min] 0}]]
puts [format "route: worst setup %.1f ps, worst hold %.1f ps at global route" $setup_worst $hold_worst]
if {$setup_worst < $setup_gate || $hold_worst < $hold_gate} {
  error [format "route: timing at global route (setup %.1f ps, hold %.1f ps) is too far from closure for detailed routing" \
    $setup_worst $hold_worst]
}
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  puts "route: stopped after global route"
  exit
}

# Antennas, where the technology has rules; ASAP7's has none and no diode cell, so wire
# bridges are the only repair
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers} {
  repair_antennas -jumper_only
}

# Detailed route
detailed_route -output_drc $stage_dir/drc.txt -verbose 1
set antenna_faults [expr {$antenna_layers ? [check_antennas -report_file $stage_dir/antenna.txt] : 0}]
puts "route: $antenna_layers layers with antenna rules, $antenna_faults antenna faults"

# Write the database before extraction, which drops the router's patches
write_db $stage_dir/ers.odb

# Time the extracted routes
extract_routes $stage_dir/ers.spef
write_stage_report $stage_dir/report.txt "Detailed route of ers, extracted"
set report [open $stage_dir/report.txt a]
set violations 0
if {[file exists $stage_dir/drc.txt]} {
  set drc [open $stage_dir/drc.txt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
puts $report "router violations $violations, antenna faults $antenna_faults"
close $report
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew cap fanout} -digits 1 > $stage_dir/paths.txt
report_checks -path_delay min -scenes FF -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $stage_dir/paths.txt
puts "route: written to $stage_dir"
