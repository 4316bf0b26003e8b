# Clock arrival at every sink of the routed design

read_db $::env(ROUTED_DB)
source $::env(FLOW_DIR)/setup.tcl

# Extracted wires, then the constraints of the mode with the tree built, so that the port
# budgets take their reference registers on the extracted tree, as sign-off's do
set corners $::env(CORNERS)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Late clock arrival at a register clock pin, from the expanded clock path of the setup path
# that the register launches, or nothing where it launches none
proc launch_arrival {pin_name corner} {
  set report [file join [file dirname $::env(CLOCK_TABLE)] launch_path.txt]
  report_checks -from [get_pins $pin_name] -path_delay max -corner $corner -format full_clock_expanded > $report
  set file [open $report]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> time name] && $name eq $pin_name} {
      return $time
    }
  }
  return ""
}

set table [open $::env(CLOCK_TABLE) w]
puts $table "# sink clock master pin, arrival or estimate mode corner clock master pin latency_ps"

# Sinks of each clock, clock gates left out
set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    lappend sinks [list $name $master $pin]
    puts $table "sink $name $master [get_full_name $pin]"
  }
}

# Late latency at each sink that ends a hold check, whose capture clock takes the late derate
foreach corner $corners {
  set seen [dict create]
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set clock [$end target_clk]
    if {$clock eq "NULL" || [$end is_output_delay]} {
      continue
    }
    set pin_name [get_full_name [[$end target_clk_path] pin]]
    if {![dict exists $seen $pin_name]} {
      dict set seen $pin_name [list [get_name $clock] [sta::time_sta_ui [$end target_clk_delay]]]
    }
  }

  # A sink that ends no hold check, such as the first stage of a synchronizer with its input
  # tied, takes the mean latency of the timed sinks on its own clock net, or alone on a leaf the
  # clock arrival of the setup path that it launches
  set estimated [dict create]
  foreach sink $sinks {
    lassign $sink clock master pin
    set pin_name [get_full_name $pin]
    if {[dict exists $seen $pin_name]} {
      continue
    }
    set neighbours {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {[dict exists $seen $load_name]} {
        lappend neighbours [lindex [dict get $seen $load_name] 1]
      }
    }
    if {[llength $neighbours] == 0} {
      # Alone on its leaf: read the late clock arrival at the pin from the setup path it launches
      set launch [launch_arrival $pin_name $corner]
      if {$launch eq ""} {
        puts $table "unreached $::env(MODE) $corner $clock $master $pin_name"
        continue
      }
      dict set estimated $pin_name [list $clock $launch]
      continue
    }
    dict set estimated $pin_name [list $clock [expr {[tcl::mathop::+ {*}$neighbours] / [llength $neighbours]}]]
  }
  set seen [dict merge $seen $estimated]

  foreach sink $sinks {
    lassign $sink clock master pin
    set pin_name [get_full_name $pin]
    if {[dict exists $seen $pin_name]} {
      lassign [dict get $seen $pin_name] timed_clock latency
      set kind [expr {[dict exists $estimated $pin_name] ? "estimate" : "arrival"}]
      puts $table [format "%s %s %s %s %s %s %.2f" $kind $::env(MODE) $corner $timed_clock $master $pin_name $latency]
    }
  }
  puts "clock report: $corner, [dict size $seen] clock pins, [dict size $estimated] of them estimated from their clock net"
}
puts $table "end"
close $table
puts "clock report: written $::env(CLOCK_TABLE)"
