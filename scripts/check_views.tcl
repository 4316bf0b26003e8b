# Port timing of the routed block or of its timing model

set corner $::env(VIEW_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Flat block from its database, or the model in a wrapper of one instance
if {$::env(VIEW_KIND) eq "flat"} {
  read_db $::env(ROUTED_DB)
  source $::env(FLOW_DIR)/view_libraries.tcl
  read_spef $::env(VIEW_SPEF)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $::env(VIEW_LEF)
  foreach flavor {RVT LVT SLVT} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  }
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(WRAPPER)
  link_design ers_wrapper
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set table [open $::env(VIEW_TABLE) w]
puts $table "# port side slack_ps arrival_ps, $::env(VIEW_KIND) at $corner with $::env(VIEW_SDC)"

# Pins of the model instance against those of its master in the abstract
if {$::env(VIEW_KIND) eq "model"} {
  set instance [[ord::get_db_block] findInst u_ers]
  foreach term [$instance getITerms] {
    puts $table "lef_pin [[$term getMTerm] getName] [string tolower [$term getIoType]]"
  }
  foreach pin [get_pins -of_objects [get_cells u_ers]] {
    puts $table "lib_pin [get_name $pin] [get_property $pin direction]"
  }
}

# Worst path from each input and to each output, late and early
set ports [open $::env(VIEW_PORTS)]
set names [split [string trim [read $ports]] \n]
close $ports
foreach name $names {
  set port [get_ports $name]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      puts $table "path $name $side none"
      continue
    }
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    puts $table [format "path %s %s %.3f %.3f" $name $side [sta::time_sta_ui [$worst slack]] \
      [sta::time_sta_ui [$worst data_arrival_time]]]
  }
}

# Inputs whose worst path crosses a cell that reads an output back from its port net. The model
# states such an input with every output at the largest load of its tables, so the flat block is
# timed again with those outputs at that load.
if {$::env(VIEW_KIND) eq "flat" && [info exists ::env(VIEW_LOADS)] && $::env(VIEW_LOADS) ne ""} {
  set loads [open $::env(VIEW_LOADS)]
  array set model_load [split [string trim [read $loads]]]
  close $loads

  # Find the outputs whose port net also drives cells inside the block
  set outputs {}
  set inputs {}
  foreach name $names {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      lappend inputs $name
      continue
    }
    set net [get_nets -of_objects $port]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
      continue
    }
    if {![info exists model_load($name)]} {
      error "the model gives no largest load for the output $name"
    }
    set reader([get_full_name $net]) $name
    lappend outputs $name
  }
  puts $table "read_back_outputs [llength $outputs]"

  # Worst path from an input, with the read-back outputs on the nets that its cells read
  proc read_back_path {name side} {
    global reader
    set ends [find_timing_paths -from [get_ports $name] -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      return [list none {}]
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    set found {}
    foreach pin [[$worst path] pins] {
      set nets [get_nets -quiet -of_objects $pin]
      if {[get_property $pin direction] eq "output"} {
        set cell [get_cells -quiet -of_objects $pin]
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
      }
      foreach net $nets {
        if {[info exists reader([get_full_name $net])]} {
          lappend found $reader([get_full_name $net])
        }
      }
    }
    set figures [format "%.3f %.3f" [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui [$worst data_arrival_time]]]
    return [list $figures $found]
  }

  # Time the inputs at the constraints' load
  foreach name $inputs {
    foreach side {max min} {
      set first($name,$side) [lindex [read_back_path $name $side] 1]
    }
  }

  # Bring each read-back output's net to the model's largest load
  foreach name $outputs {
    set port [get_ports $name]
    set net [get_nets -of_objects $port]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set master -
    if {[llength $driver] == 1} {
      set master [get_property [get_cells -of_objects $driver] ref_name]
    }
    set external($name) [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    set before [get_property $net capacitance]
    set load [expr {$model_load($name) - ($before - $external($name))}]
    set_load $load $port
    puts $table [format "read_back %s %s %.3f %.3f %.3f %.3f" $name $master $external($name) $load $before \
      [get_property $net capacitance]]
  }

  # Time the inputs again at that load
  foreach name $inputs {
    foreach side {max min} {
      lassign [read_back_path $name $side] figures found
      set found [lsort -unique [concat $first($name,$side) $found]]
      puts $table "loaded $name $side $figures [expr {[llength $found] ? [join $found ,] : "-"}]"
    }
  }

  # Restore the constraints' loads, which the session's own end checks time
  foreach name $outputs {
    set_load $external($name) [get_ports $name]
  }
}
puts $table "end"
close $table
puts "check views: $::env(VIEW_KIND) at $corner written to $::env(VIEW_TABLE)"
