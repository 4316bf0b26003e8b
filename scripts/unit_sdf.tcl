# Delays of a synthesized unit at the slow corner

# Read the cells of the netlist, each on its RVT view
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]

# Link the unit and time it with its own clocks
read_verilog $env(NETLIST)
link_design $env(TOP)
read_sdc $env(SDC)

# Write the cell delays
write_sdf -divider . $env(SDF)
puts "unit_sdf: delays of $env(TOP) written to $env(SDF)"
