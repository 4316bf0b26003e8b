# Libraries, corners and wire values

set platform_dir $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/level.tcl
set_thread_count $::env(THREADS)

# Macros of the level
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64}

# Read the technology and cell views unless a database brought them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Corners: SS for setup, TT and FF for hold
define_corners SS TT FF

# Read the cells of every threshold at each corner, macros after them
set cell_groups {
  AO 211120
  INVBUF 220122
  OA 211120
  SEQ 220123
  SIMPLE 211120
}
foreach corner {SS TT FF} {
  foreach flavor {RVT LVT SLVT} {
    foreach {group version} $cell_groups {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      read_liberty -corner $corner \
        $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${version}.$suffix
    }
  }
  # The fakeram views have one table set, used at every corner
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# Keep SLVT for timing repair, sequential cells on RVT, and small or non-scan cells out
set_dont_use {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*}
set_dont_use {DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L DLL*_ASAP7_75t_L DHL*_ASAP7_75t_L}

# Wire values
source $platform_dir/setRC.tcl

# Clock trunks run on M5, whose resistance is far below the platform's clock figure
set_wire_rc -clock -layer M5
