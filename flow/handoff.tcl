# Clock arrivals for the integration constraints

set corner $::env(VIEW_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_db $::env(FINAL_DB)
source $::env(FLOW_DIR)/view_libraries.tcl

# Read the wires before the constraints, so that the budgets pick their reference register on
# the extracted tree as sign-off does
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Write the reference register of each clock with its early and late rising arrival
set table [open $::env(ARRIVALS) w]
puts $table "# clock reference_pin early_ps late_ps, $::env(MODE_SDC) at $corner"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set budget [at_mean_arrival $name]
  if {[llength $budget] != 4} {
    error "handoff: $name has no reference register: $budget"
  }
  set reference [lindex $budget 3]
  puts $table [format "%s %s %.3f %.3f" $name [get_full_name $reference] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}
close $table
puts "handoff: clock arrivals of $::env(MODE_SDC) at $corner written to $::env(ARRIVALS)"
