# Hold slack of every endpoint near a miss, each scene of the routed design

read_db $::env(ROUTED_DB)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl

# Read the wires for every scene, the shift scenes among them, then the constraints again, so that
# the port budgets take their reference registers on the extracted tree, as sign-off does. The
# extraction has one RC corner.
load_modes
read_spef $::env(SPEF)
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func

# Write each endpoint under the limit with its slack, in ps
set table [open $::env(ENDPOINT_TABLE) w]
foreach scene {SS TT FF shift_SS shift_TT shift_FF} {
  set count 0
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $::env(SLACK_LIMIT)] {
    puts $table "$scene\t[get_full_name [$end pin]]\t[format %.3f [sta::time_sta_ui [$end slack]]]"
    incr count
  }
  puts "hold endpoints: $scene, $count endpoints under $::env(SLACK_LIMIT) ps"
}
puts $table "end"
close $table
puts "hold endpoints: written $::env(ENDPOINT_TABLE)"
