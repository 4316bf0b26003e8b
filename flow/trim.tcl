# Hold buffer trim of the ers level

set flow_dir $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
read_db $::env(ECO_DB)
source $flow_dir/setup.tcl
source_settings cts route eco trim
source $flow_dir/backend.tcl
load_modes

# Checks and options of the layout tool, where it has its own
if {[file exists $::env(LAYOUT_HOOKS)/trim.tcl]} {
  source $::env(LAYOUT_HOOKS)/trim.tcl
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set scenes [dict keys $trim_margins]

# Hold buffers that repair added: HB cells and cells named hold, but for the delay cells on the
# scan inputs, which sit on a port net by design
proc hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match HB* $master] && ![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set on_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} {
        set on_port 1
      }
    }
    if {!$on_port} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Worst hold path through a buffer in one scene: its slack, the buffer's own delay on it, and
# the other hold buffers on it, times in ps
proc hold_through {name scene buffer_set} {
  set output [get_pins $name/Y]
  set end [lindex [find_timing_paths -path_delay min -through $output -scenes $scene \
                     -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq "" || [$end target_clk] eq "NULL"} {
    return {}
  }
  set own 0.0
  set others {}
  set previous ""
  foreach point [$end points] {
    set pin_name [get_full_name [$point pin]]
    set cell_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    if {$previous ne "" && [dict exists $buffer_set $cell_name] && [get_property [$point pin] direction] eq "output"} {
      if {$cell_name eq $name} {
        set own [sta::time_sta_ui [expr {[$point arrival] - [$previous arrival]}]]
      } else {
        lappend others $cell_name
      }
    }
    set previous $point
  }
  list [sta::time_sta_ui [$end slack]] $own $others
}

# Buffers whose paths keep their scene's margin and the guard without them, most spare first.
# A buffer that is taken blocks the other hold buffers on its worst paths for this round, so
# that no path loses two at once.
proc trim_candidates {} {
  set buffers [hold_buffers]
  set buffer_set [dict create]
  foreach name $buffers {
    dict set buffer_set $name 1
  }
  set spares {}
  set neighbours [dict create]
  foreach name $buffers {
    set spare ""
    set others {}
    foreach scene $::scenes {
      set timing [hold_through $name $scene $buffer_set]
      if {$timing eq ""} {
        continue
      }
      lassign $timing slack own on_path
      set left [expr {$slack - $own - [dict get $::trim_margins $scene] - $::trim_guard}]
      if {$spare eq "" || $left < $spare} {
        set spare $left
      }
      lappend others {*}$on_path
    }
    if {$spare ne "" && $spare >= 0} {
      lappend spares [list $name $spare]
      dict set neighbours $name $others
    }
  }
  set taken {}
  set blocked [dict create]
  foreach item [lsort -real -decreasing -index 1 $spares] {
    set name [lindex $item 0]
    if {[dict exists $blocked $name]} {
      continue
    }
    lappend taken $name
    foreach other [dict get $neighbours $name] {
      dict set blocked $other 1
    }
  }
  puts "trim: [llength $buffers] hold buffers, [llength $spares] not needed, [llength $taken] taken out this round"
  return $taken
}

# Worst hold slack over every scene against that scene's margin, in ps
proc worst_hold_over_margin {} {
  set worst ""
  foreach scene $::scenes {
    set left [expr {[lindex [scene_slack $scene min] 0] - [dict get $::trim_margins $scene]}]
    if {$worst eq "" || $left < $worst} {
      set worst $left
    }
  }
  return $worst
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

# Nets of every instance that was added, changed or moved between two states
proc touched_nets {before after} {
  set nets {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend nets {*}[lindex $state 3]
      if {[dict exists $before $name]} {
        lappend nets {*}[lindex [dict get $before $name] 3]
      }
    }
  }
  return [lsearch -all -inline -not -exact $nets ""]
}

# Reroute the nets that a change touched: their wires are dropped and routed again
proc reroute {names} {
  set block [ord::get_db_block]
  set rewired 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::stage_dir/drc.txt -verbose 1
  return $rewired
}

write_db $stage_dir/ers.odb
extract_routes $stage_dir/ers.spef
write_stage_report $stage_dir/before.txt "Hold buffer trim of ers_area, before"
set removed_total 0

# Take out the buffers that no scene needs, a round at a time
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set taken [trim_candidates]
  if {![llength $taken]} {
    break
  }

  # Note the nets on each side of the buffers; one of the two survives each removal
  set nets {}
  foreach name $taken {
    foreach pin {A Y} {
      set net [[[$block findInst $name] findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  global_route -start_incremental
  remove_buffers {*}$taken
  set rewired [reroute $nets]
  incr removed_total [llength $taken]
  puts "trim: round $round took out [llength $taken] buffers and rewired $rewired nets"
  write_db $stage_dir/ers.odb
  extract_routes $stage_dir/ers.spef
}

# Time every scene again, and repair hold where a scene now misses its margin
set worst [worst_hold_over_margin]
puts [format "trim: %d buffers taken out, worst hold %.1f ps against the scenes' margins" $removed_total $worst]
if {$worst < 0} {
  set before [instance_states]
  global_route -start_incremental
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin [tcl::mathfunc::max {*}[dict values $trim_margins]] -hold_missed_only
  set_dont_use $hold_buffers
  keep_in_regions
  detailed_placement
  set rewired [reroute [touched_nets $before [instance_states]]]
  puts "trim: hold repaired again, $rewired nets rewired"
  write_db $stage_dir/ers.odb
  extract_routes $stage_dir/ers.spef
  puts [format "trim: worst hold %.1f ps against the scenes' margins after repair" [worst_hold_over_margin]]
}

# Report on the extracted routes
write_stage_report $stage_dir/report.txt "Hold buffer trim of ers_area, routed and extracted"
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew cap fanout} -digits 1 > $stage_dir/paths.txt
report_checks -path_delay min -scenes FF -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $stage_dir/paths.txt
puts "trim: written to $stage_dir"
