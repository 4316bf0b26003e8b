# Worst hold path through every hold buffer of the routed design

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

set table [open $::env(HOLD_TABLE) w]
puts $table "# cells area, buffer name master area, path mode corner name slack_ps pad_ps own_ps start start_clock start_master end end_clock end_master"

# Standard-cell area, without taps, fill and decap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $::env(HOLD_NAME_PATTERN) [$inst getName]] || [regexp $::env(HOLD_MASTER_PATTERN) [$master getName]]} {
    lappend buffers [$inst getName]
    puts $table [format "buffer %s %s %.4f" [$inst getName] [$master getName] $area]
  }
}
puts $table [format "cells %.4f" $cell_area]
puts "hold buffers: [llength $buffers] in $::env(MODE)"

# Name, clock and master of a path's end
proc describe {pin clock} {
  set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  if {[get_property $pin is_port]} {
    return [list [get_full_name $pin] $clock_name port]
  }
  return [list [get_full_name $pin] $clock_name [get_property [get_cells -of_objects $pin] ref_name]]
}

set is_buffer [dict create]
foreach name $buffers {
  dict set is_buffer $name 1
}

foreach corner $corners {
  set timed 0
  foreach name $buffers {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set end [lindex [find_timing_paths -path_delay min -through $output -corner $corner \
                       -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq "" || [$end target_clk] eq "NULL"} {
      puts $table "nopath $::env(MODE) $corner $name"
      continue
    }

    # Add up the delay of the hold buffers on the path, and of this one
    set pad 0.0
    set own 0.0
    set previous ""
    foreach point [$end points] {
      set pin [$point pin]
      set pin_name [get_full_name $pin]
      set cell_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      if {$previous ne "" && [dict exists $is_buffer $cell_name] && [get_property $pin direction] eq "output"} {
        set delay [sta::time_sta_ui [expr {[$point arrival] - [$previous arrival]}]]
        set pad [expr {$pad + $delay}]
        if {$cell_name eq $name} {
          set own $delay
        }
      }
      set previous $point
    }

    set start [describe [$end startpoint] [$end startpoint_clock]]
    set finish [describe [$end pin] [$end target_clk]]
    puts $table [format "path %s %s %s %.2f %.2f %.2f %s %s" $::env(MODE) $corner $name \
      [sta::time_sta_ui [$end slack]] $pad $own [join $start] [join $finish]]
    incr timed
  }
  puts "hold buffers: $corner, $timed of [llength $buffers] on a timed hold path"
}
puts $table "end"
close $table
puts "hold buffers: written $::env(HOLD_TABLE)"
