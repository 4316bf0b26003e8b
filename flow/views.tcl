# Hand-off views of the ers level at one corner

set stage_dir $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_db $::env(FINAL_DB)

# Checks of the layout tool, where it has its own
if {[file exists $::env(LAYOUT_HOOKS)/views.tcl]} {
  source $::env(LAYOUT_HOOKS)/views.tcl
}

# Cells of every threshold at this corner alone, macros after them. A session with all three
# corners would give the fast view the slow clock-to-output.
set cell_groups {
  AO 211120
  INVBUF 220122
  OA 211120
  SEQ 220123
  SIMPLE 211120
}
foreach flavor {RVT LVT SLVT} {
  foreach {group version} $cell_groups {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${version}.$suffix
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Functional constraints without set_driving_cell, whose cell would count into every arc
set source [open $::env(FUNC_SDC)]
set constraints [open $stage_dir/ers_func_views.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $stage_dir/ers_func_views.sdc
read_spef $::env(FINAL_DIR)/ers_$corner.spef

# Timing model of this corner, and the abstract once
write_timing_model -library_name ers_$corner -cell_name ers $stage_dir/ers_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/ers.lef
}
report_checks -path_delay min_max -group_path_count 1 > $stage_dir/check_$corner.txt
puts "views: $corner written to $stage_dir"
