# Clock paths of the latest and earliest register of each clock

read_db $::env(CLOCK_DB)
source $::env(FLOW_DIR)/setup.tcl

# Constraints of one mode with the tree built, then wires from SPEF or from placement
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner SS $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $::env(CLOCK_PATHS) w]
puts $output "Clock paths at SS, mode $::env(MODE), [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne {} ? {extracted wires} : {placement estimates}}]"

# Register clock pins of a clock, with their late arrival at SS
proc sink_arrivals {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    lappend sinks [list [get_full_name $pin] $arrival]
  }
  return $sinks
}

# Walk from a clock pin back to the port, one driver at a time, and print each stage with its
# place, fanout and the arrival at its input and output
proc trace_back {output pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stages {}
  set pin [get_pins $pin_name]
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      lappend stages [list port [get_full_name [get_ports -of_objects $net]] "" "" 0 [get_property $pin arrival_max_rise] ""]
      break
    }
    set cell [get_cells -of_objects $driver]
    set inst [$block findInst [get_full_name $cell]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]

    # Take the clock input with the latest arrival, which is the one the clock comes through
    set best ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set arrival [get_property $input arrival_max_rise]
      if {$arrival eq "" || [string match *INF $arrival] || ![llength [get_property $input clocks]]} {
        continue
      }
      if {$best eq "" || $arrival > [lindex $best 1]} {
        set best [list $input $arrival]
      }
    }
    lappend stages [list [get_property $cell ref_name] [get_full_name $cell] $x $y $fanout \
      [get_property $driver arrival_max_rise] [lindex $best 1]]
    if {$best eq ""} {
      break
    }
    set pin [lindex $best 0]
  }
  puts $output [format "  %-26s %-56s %8s %8s %6s %8s %8s" master instance x_um y_um fanout in_ps out_ps]
  foreach stage [lreverse $stages] {
    lassign $stage master name x y fanout out in
    puts $output [format "  %-26s %-56s %8s %8s %6s %8s %8s" $master $name \
      [expr {$x eq "" ? "" : [format %.1f $x]}] [expr {$y eq "" ? "" : [format %.1f $y]}] $fanout \
      [expr {$in eq "" ? "" : [format %.1f $in]}] [format %.1f $out]]
  }
}

# Latest and earliest register of each clock of the mode
foreach clock [split $::env(CLOCKS) ,] {
  set sinks [lsort -real -index 1 [sink_arrivals $clock]]
  if {![llength $sinks]} {
    error "clock paths: no timed register of $clock"
  }
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex $sink 1]}]
  }
  puts $output ""
  puts $output [format "%s: %d registers, earliest %.1f ps, mean %.1f ps, latest %.1f ps" $clock [llength $sinks] \
    [lindex $sinks 0 1] [expr {$total / [llength $sinks]}] [lindex $sinks end 1]]
  foreach {label sink} [list latest [lindex $sinks end] earliest [lindex $sinks 0]] {
    lassign $sink pin arrival
    puts $output [format "%s register %s at %.1f ps" $label $pin $arrival]
    trace_back $output $pin
  }
}
close $output
puts "clock paths: written $::env(CLOCK_PATHS)"
