# Timing model of the ers level at one corner

set flow_dir $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_db $::env(FINAL_DB)

# Checks of the layout tool, where it has its own
if {[file exists $::env(LAYOUT_HOOKS)/views.tcl]} {
  source $::env(LAYOUT_HOOKS)/views.tcl
}

source $flow_dir/view_libraries.tcl

# Functional constraints without set_driving_cell, whose cell would count into every arc
set source [open $::env(FUNC_SDC)]
set constraints [open $stage_dir/ers_func_views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# Read the wires ahead of the constraints, so that the port budgets take their reference
# registers on the extracted tree
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $stage_dir/ers_func_views_$corner.sdc

# Timing model of this corner
write_timing_model -library_name ers_$corner -cell_name ers $stage_dir/ers_$corner.lib
report_checks -path_delay min_max -group_path_count 1 > $stage_dir/check_$corner.txt
puts "views: $corner written to $stage_dir"
