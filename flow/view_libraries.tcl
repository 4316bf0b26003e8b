# Libraries of one corner

# Cells of every threshold at this corner alone, macros after them. A session with all three
# corners would give the fast view the slow clock-to-output.
set cell_groups {
  AO 211120
  INVBUF 220122
  OA 211120
  SEQ 220123
  SIMPLE 211120
}
foreach flavor {RVT LVT SLVT} {
  foreach {group version} $cell_groups {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${version}.$suffix
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
