# Fill and hand-off files of the ers level

set flow_dir $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
read_db $::env(ECO_DB)
source $flow_dir/setup.tcl
source_settings finish
source $flow_dir/backend.tcl
load_modes
set block [ord::get_db_block]

# Drop the channel keepouts, which served placement alone
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Fill every row
filler_placement $fill_cells
global_connect
check_placement

# Checks of the layout tool, where it has its own, and its GDS writer
if {[file exists $::env(LAYOUT_HOOKS)/finish.tcl]} {
  source $::env(LAYOUT_HOOKS)/finish.tcl
}

# Database, DEF and netlist, written before extraction, which drops the router's patches
write_db $stage_dir/ers.odb
write_def $stage_dir/ers.def
write_verilog -remove_cells $physical_cells $stage_dir/ers.v

# Parasitics for each corner. ASAP7's rules carry one RC corner, so the files hold the same
# values.
extract_routes $stage_dir/ers_SS.spef
foreach corner {TT FF} {
  file copy -force $stage_dir/ers_SS.spef $stage_dir/ers_$corner.spef
}
write_stage_report $stage_dir/report.txt "Final ers, extracted"
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew cap fanout} -digits 1 > $stage_dir/paths.txt
report_checks -path_delay min -scenes FF -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $stage_dir/paths.txt
puts "finish: written to $stage_dir"
