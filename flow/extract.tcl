# Extraction of a routed layout

set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the platform's resistance, which the technology LEF leaves out
foreach {layer ohms} $::env(VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the platform's rules, one RC corner for every scene
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
