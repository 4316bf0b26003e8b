# Synthesis of the ers level, or of a unit that SYNTH_TOP names

set platform_dir $env(PLATFORM_DIR)
set out_dir $env(STAGE_DIR)
set top [expr {[info exists env(SYNTH_TOP)] ? $env(SYNTH_TOP) : "ers"}]
source $env(FLOW_DIR)/level.tcl
source_settings synth
set_thread_count $env(THREADS)

# Cells at the slow corner, the first file setting the time unit
set lib_dir $platform_dir/lib/NLDM
foreach flavor $synth_flavors {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${synth_corner}_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $synth_flavors 0]_${synth_corner}_nldm_220123.lib

# Macros last
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
  read_lef $platform_dir/lef/$macro.lef
}

# Wires of the process
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set_dont_use $synth_dont_use

# Registers stay as written, with their names and polarity, so the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top {*}$env(RTL_FILES)
link_design

# Keep every clock gate of the wrapper, also one that is always enabled
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "synthesis: [llength $clock_gates] clock gates kept"

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $env(FUNC_SDC)

# Clock gates for register enables, where the level's settings ask for them
if {[info exists synth_clock_gate]} {
  set_clock_gating -cells $synth_clock_gate -min_bits $synth_clock_gate_bits
  puts "synthesis: enables of $synth_clock_gate_bits bits or more get a $synth_clock_gate"
}

# Build, keeping the inner stages for the equivalence check
synthesize -effort $synth_effort -stages $out_dir/stages
report_results > $out_dir/report.txt
report_cell_usage >> $out_dir/report.txt
write_netlist $out_dir/$top.v
puts "synthesis: netlist written to $out_dir/$top.v"
