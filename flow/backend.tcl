# Procedures shared by the stages after placement

source_settings extraction

# Time both modes at every corner once the tree stands. func keeps the corners' own scenes
# (SS, TT, FF) and shift gets scenes of its own (shift_SS and so on), so repair sees the scan
# paths too. The tree itself is built under func alone, because shift would give scan_clk a
# tree of its own.
proc load_modes {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(FUNC_SDC)
  set_mode shift
  foreach corner {SS TT FF} {
    set libraries {}
    foreach library [get_libs *] {
      set name [get_name $library]
      if {[string match *_${corner}_* $name] || [string match fakeram* $name]} {
        lappend libraries $name
      }
    }
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode func
}

# Let cells that stand in a placement region stay there. The legalizer keeps every cell that
# belongs to no group out of the regions, so without this the tree buffers and the hold
# buffers of the edge columns were pushed up to 50 um from the registers they serve.
proc keep_in_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
      continue
    }
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach area [$region getBoundaries] {
        if {[$area xMin] <= $x && $x <= [$area xMax] && [$area yMin] <= $y && $y <= [$area yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "regions: $joined cells joined the groups of the regions they stand in"
}

# Put a buffer behind every input port whose net meets anything but one buffer. Hold repair
# pads scan_in with pairs of inverters, which count as logic at the port.
proc buffer_bare_inputs {buffer_cell skipped} {
  set added 0
  foreach port [all_inputs] {
    if {[get_full_name $port] in $skipped} {
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1} {
      set reference [get_property [get_cells -of_objects $loads] ref_name]
      if {[string match BUF* $reference] || [string match HB* $reference]} {
        continue
      }
    }
    if {[llength $loads]} {
      insert_buffer -net [get_full_name $net] -buffer_cell $buffer_cell
      incr added
    }
  }
  puts "ports: $added input ports got a buffer"
}

# Mean, least and greatest late arrival at the registers of each clock, in ps
proc report_clock_spread {label} {
  foreach clock {clk_core clk_cfg clk_fab} {
    set pins [register_clock_pins $clock]
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    puts [format "%s: %s mean %.1f ps, from %.1f to %.1f ps" $label $clock [mean_arrival $pins] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# Extract the routed wires and time them. ASAP7's rules carry one RC corner, which serves every
# scene. The layout tool's own extraction goes to the timer through a SPEF file. Sign-off's runs in
# OpenROAD on the layout's DEF, with the platform's rules and each cut layer at the platform's
# resistance, which the technology LEF leaves out: on the layout tool's own, sign-off read hold
# up to 10 ps worse at FF.
proc extract_routes {spef} {
  if {$::route_extraction eq "signoff"} {
    write_def $spef.def

    # Drop the placement blockages, soft and partial at once, which OpenROAD's DEF reader refuses
    set file [open $spef.def]
    set text [read $file]
    close $file
    set file [open $spef.def w]
    puts -nonewline $file [regsub {\nBLOCKAGES [0-9]+ ;.*?\nEND BLOCKAGES\n} $text "\n"]
    close $file

    set ::env(EXTRACT_DEF) $spef.def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(VIA_RESISTANCE) $::via_resistance
    if {[catch {exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl > $spef.log 2>@1} error]} {
      error "extraction failed, see $spef.log: $error"
    }
    file delete $spef.def
  } elseif {$::route_extraction eq "layout"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
  } else {
    error "extraction: route_extraction is $::route_extraction, neither layout nor signoff"
  }
  read_spef $spef

  # Read the constraints again, where the settings ask for it
  if {$::reread_constraints} {
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
  }
}

# Register clock pins of a clock, without clock gates and macros
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]] && ![string match fakeram* [get_property $cell ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean late arrival of the rising edge at some pins, in ps, at the slowest scene
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {[llength $pins] ? $total / [llength $pins] : 0.0}
}

# Latest less earliest late arrival of the rising edge at some pins, in ps
proc arrival_spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# Worst slack, negative sum and failing endpoints of one scene and side
proc scene_slack {scene side} {
  set worst ""
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
    incr failing
  }
  if {$worst eq ""} {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  list $worst $total $failing
}

# Cells by group: all, SLVT, hold buffers, tree buffers
proc cell_counts {} {
  set counts [dict create cells 0 area 0.0 slvt 0 hold 0 hold_area 0.0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    if {[string match HB* $name] || [string match hold* [$inst getName]]} {
      dict incr counts hold
      dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
    }
  }
  return $counts
}

# Stage report: slack of every scene, clock trees, cells
proc write_stage_report {path title} {
  set report [open $path w]
  puts $report $title
  puts $report ""
  puts $report [format "%-10s %10s %12s %8s %10s %12s %8s" scene "WNS (ps)" "TNS (ps)" failing \
    "hold (ps)" "hold TNS" failing]
  foreach scene {SS TT FF shift_SS shift_TT shift_FF} {
    lassign [scene_slack $scene max] setup_worst setup_total setup_failing
    lassign [scene_slack $scene min] hold_worst hold_total hold_failing
    puts $report [format "%-10s %10.1f %12.1f %8d %10.1f %12.1f %8d" $scene $setup_worst $setup_total \
      $setup_failing $hold_worst $hold_total $hold_failing]
  }
  puts $report ""
  set counts [cell_counts]
  puts $report [format "cells %d, area %.1f um2" [dict get $counts cells] [dict get $counts area]]
  puts $report [format "SLVT cells %d (%.1f%%)" [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
  puts $report [format "hold buffers %d, %.1f um2 (%.1f%% of cell area)" [dict get $counts hold] \
    [dict get $counts hold_area] [expr {100.0 * [dict get $counts hold_area] / max(1.0, [dict get $counts area])}]]
  puts $report ""
  close $report
  report_design_area >> $path
  foreach scene {SS FF shift_SS shift_FF} {
    puts_report $path "Clock latency at $scene"
    report_clock_latency -scenes $scene >> $path
  }
}

# Add a line to a report
proc puts_report {path line} {
  set report [open $path a]
  puts $report $line
  close $report
}
