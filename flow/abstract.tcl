# Abstract and netlist with physical cells of the ers level

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
read_db $::env(FINAL_DB)

# Pins as placed, and every layer in use blocked over the die
write_abstract_lef -bloat_occupied_layers $stage_dir/ers.lef

# Netlist with taps, decaps, fillers and the supplies
write_verilog -include_pwr_gnd $stage_dir/ers_physical.v
puts "views: abstract and netlist with physical cells written to $stage_dir"
