# Timing ECO on the routed ers level

set flow_dir $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
read_db $::env(ROUTE_DB)
source $flow_dir/setup.tcl
source_settings cts route eco
if {[info exists ::env(STAGE_SETTINGS)]} {
  source_settings {*}$::env(STAGE_SETTINGS)
}
source $flow_dir/backend.tcl
load_modes

# Checks and options of the layout tool, where it has its own
if {[file exists $::env(LAYOUT_HOOKS)/eco.tcl]} {
  source $::env(LAYOUT_HOOKS)/eco.tcl
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Worst setup at SS and worst hold over every scene
proc worst_slacks {} {
  set setup [lindex [scene_slack SS max] 0]
  set hold [tcl::mathfunc::min {*}[lmap scene {SS TT FF shift_SS shift_TT shift_FF} {lindex [scene_slack $scene min] 0}]]
  list $setup $hold
}

# Cell, place and nets of every instance, to find what a repair touched
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Repair hold only on the nets into the ends under the margin in the scenes named. Every other net
# is held untouched, so the repair cannot pad paths that no such scene needs.
proc hold_repair_on_misses {scenes margin} {
  set open_nets [dict create]
  foreach scene $scenes {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $margin] {
      set net [get_nets -quiet -of_objects [get_property $end endpoint]]
      if {$net ne ""} {
        dict set open_nets [get_full_name $net] 1
      }
    }
  }
  puts "eco: hold repair on [dict size $open_nets] nets into ends under $margin ps in $scenes"
  if {[dict size $open_nets] == 0} {
    return
  }
  set held [get_nets *]
  set_dont_touch $held
  unset_dont_touch [get_nets [dict keys $open_nets]]
  repair_timing -hold -hold_margin $margin
  unset_dont_touch $held
}

# Keep the routed database as it stands; extraction drops the router's patches from memory,
# so the database is written before each extraction
write_db $stage_dir/ers.odb
extract_routes $stage_dir/ers.spef
write_stage_report $stage_dir/before.txt "ECO of ers, routed and extracted, before repair"
lassign [worst_slacks] setup_worst hold_worst
puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps" $setup_worst $hold_worst]

for {set round 1} {$round <= $eco_rounds && ($setup_worst < $setup_margin || $hold_worst < $hold_margin)} {incr round} {
  set before [instance_states]

  # Repair on the extracted routes: hold first, then setup with SLVT allowed
  global_route -start_incremental
  unset_dont_use $hold_buffers
  if {[info exists hold_repair_scenes]} {
    hold_repair_on_misses $hold_repair_scenes $hold_margin
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }
  set_dont_use $hold_buffers
  repair_design -slew_margin $slew_margin
  unset_dont_use $repair_flavor_cells
  set_dont_use $small_cells
  repair_timing -setup -setup_margin $setup_margin
  set_dont_use $repair_flavor_cells
  buffer_bare_inputs $port_buffer $unbuffered_ports
  keep_in_regions
  detailed_placement

  # Drop the wires of every net whose pins changed, moved or were added
  set touched [dict create]
  set after [instance_states]
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach net [lindex $state 3] {
        dict set touched $net 1
      }
      if {[dict exists $before $name]} {
        foreach net [lindex [dict get $before $name] 3] {
          dict set touched $net 1
        }
      }
    }
  }
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "eco: round $round rewires $rewired nets"
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/drc.txt -verbose 1
  write_db $stage_dir/ers.odb

  extract_routes $stage_dir/ers.spef
  lassign [worst_slacks] setup_worst hold_worst
  puts [format "eco: after round %d, worst setup %.1f ps, worst hold %.1f ps" $round $setup_worst $hold_worst]
}

# Report on the extracted routes
write_stage_report $stage_dir/report.txt "ECO of ers, routed and extracted"
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew cap fanout} -digits 1 > $stage_dir/paths.txt
report_checks -path_delay min -scenes FF -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $stage_dir/paths.txt
puts "eco: written to $stage_dir"
