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
puts $table "end"
close $table
puts "check views: $::env(VIEW_KIND) at $corner written to $::env(VIEW_TABLE)"
