# Paths through an ECO's cells

read_db $::env(ECO_DB)
source $::env(FLOW_DIR)/setup.tcl

# Constraints of one mode on the extracted routing at every corner
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(SPEF)
}

# Collect the output pins of the ECO's cells
set pins {}
set cell_count 0
foreach pattern $::env(ECO_CELLS) {
  foreach cell [get_cells -quiet $pattern] {
    incr cell_count
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend pins $pin
    }
  }
}
if {$cell_count == 0} {
  puts "eco_paths: no cell matches $::env(ECO_CELLS)"
  exit 1
}
puts "eco_paths: $cell_count cells, [llength $pins] output pins, mode $::env(MODE)"

# Report the endpoints, then the worst paths, of hold at FF and setup at SS
set output $::env(PATHS_FILE)
set file [open $output w]
puts $file "Paths through $cell_count ECO cells ($::env(ECO_CELLS)), mode $::env(MODE), extracted wires of $::env(SPEF)"
close $file
foreach {delay corner} {min FF max SS} {
  set file [open $output a]
  puts $file "\n== [expr {$delay eq {min} ? {Hold} : {Setup}}] at $corner, worst endpoints"
  close $file
  report_checks -through $pins -path_delay $delay -corner $corner -group_path_count 40 -endpoint_path_count 1 \
    -format end -digits 2 >> $output
  report_checks -through $pins -path_delay $delay -corner $corner -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 2 >> $output
}
puts "eco_paths: written to $output"
