# Floorplan of the ers level

set flow_dir $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
source $flow_dir/setup.tcl
source_settings floorplan
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl

# Read the netlist
read_verilog $::env(SYNTH_NETLIST)
link_design ers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Round a length in microns down to a step
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Add up the cells as they will stand after the scan swap, and the macros
set scan_master [$db findMaster $scan_flop]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match DFFHQN* [$master getName]]} {
    set master $scan_master
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core in steps of eight rows (2.16 um) and eight sites (0.432 um), which fall on the M4
# and M5 track pitches too
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_step [expr {8 * $row_height}]
set column_step [expr {8 * $site_width}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [snap [expr {sqrt($core_area * $core_aspect)}] $column_step]
if {$core_width < $core_width_min} {
  puts [format "floorplan: %.3f um of core width at the utilization, %.3f um for the macro row and its columns" \
    $core_width $core_width_min]
  set core_width $core_width_min
}
set core_height [snap [expr {$core_width / $core_aspect}] $row_step]
puts [format "floorplan: cells %.1f um2 after the swap of %d flops, macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um at %.1f%% utilization" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Outline
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Find one macro by master and instance name
proc find_macro {name master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $name"
  }
  return [lindex $found 0]
}

# Place one macro and fix it
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Height of each macro column. The upper macro of a stacked column stands on the next step of
# eight rows above the lower one's top, where the row and M4 track grids meet, so its pins stay
# on tracks and the lower one's top pins get free space around them.
set column_heights {}
foreach column $macro_row {
  if {$column eq "channel"} {
    continue
  }
  set height 0.0
  foreach macro $column {
    lassign $macro name master orientation
    if {$height > 0} {
      set height [expr {[snap [expr {$height + $row_step - 0.001}] $row_step]}]
    }
    set height [expr {$height + [[$db findMaster $master] getHeight] / double($dbu)}]
  }
  lappend column_heights $height
}
set macro_row_height [tcl::mathfunc::max {*}$column_heights]

# Macro row across the middle, west to east. A column that follows another abuts it back to
# back, with no gap where the two obstructions would break the spacing rule, and each channel
# ends on a column step, so the macro east of it starts on the grid.
set row_y [expr {$core_y0 + [snap [expr {($core_height - $macro_row_height) / 2}] $row_step]}]
set x [expr {$core_x0 + [snap $west_column $column_step]}]
set channels {}
foreach column $macro_row {
  if {$column eq "channel"} {
    set channel_x0 $x
    set x [expr {[snap [expr {$x + $channel_width + $column_step - 0.001}] $column_step]}]
    lappend channels [list $channel_x0 $x]
    continue
  }
  set y $row_y
  set column_width 0
  foreach macro $column {
    lassign $macro name master orientation
    set inst [find_macro $name $master]
    if {$y > $row_y} {
      set y [expr {$row_y + [snap [expr {$y - $row_y + $row_step - 0.001}] $row_step]}]
    }
    put_macro $inst $x $y $orientation
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set column_width [expr {max($column_width, $width)}]
    set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu)}]
  }
  set x [expr {$x + $column_width}]
}
set east_column [expr {$core_x1 - $x}]
puts [format "floorplan: macro row %.3f to %.3f um, west column %.3f um, east column %.3f um" \
  [expr {$core_x0 + $west_column}] $x $west_column $east_column]
foreach {side width} [list west $west_column east $east_column] {
  if {$width - $macro_halo < $tap_row_min} {
    error [format "floorplan: the %s column (%.3f um) leaves rows too short for taps" $side $width]
  }
}

# Credit memory against the north edge
lassign $credit_memory name master orientation
set inst [find_macro $name $master]
set credit_x [expr {$core_x0 + [snap [expr {$credit_memory_x * $core_width}] $column_step]}]
set credit_y [expr {$core_y1 - [[$inst getMaster] getHeight] / double($dbu)}]
put_macro $inst $credit_x $credit_y $orientation
check_macros

# Keep the channels half free
foreach channel $channels {
  lassign $channel channel_x0 channel_x1
  set keepout [odb::dbBlockage_create $block \
    [expr {int(round($channel_x0 * $dbu))}] [expr {int(round($row_y * $dbu))}] \
    [expr {int(round($channel_x1 * $dbu))}] [expr {int(round(($row_y + $macro_row_height) * $dbu))}]]
  $keepout setMaxDensity $channel_density
}

# Scan flops in place of the plain ones, then the constraints, which name some of them
swap_scan_flops
# Clock gates that synthesis added hold their test enable low: tie it to scan_en, as the
# wrapper of the RTL's gates does, so that every register shifts in scan mode
set scan_enable [$block findNet scan_en]
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL" && $net ne $scan_enable} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      error "floorplan: clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor tied low"
    }
    $enable disconnect
    $enable connect $scan_enable
    incr joined
  }
}
puts "floorplan: $joined clock gates of synthesis take scan_en on their test enable"
read_sdc $::env(FUNC_SDC)

# Pass-through registers in the edge columns
set column_boxes [dict create \
  west [list $core_x0 [expr {$core_x0 + $west_column - $macro_halo}]] \
  east [list [expr {$core_x1 - $east_column + $macro_halo}] $core_x1]]
foreach {side pattern} $edge_registers {
  lassign [dict get $column_boxes $side] column_x0 column_x1
  set region [odb::dbRegion_create $block ${side}_column]
  odb::dbBox_create $region [expr {int(round($column_x0 * $dbu))}] [expr {int(round($core_y0 * $dbu))}] \
    [expr {int(round($column_x1 * $dbu))}] [expr {int(round($core_y1 * $dbu))}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${side}_column]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "floorplan: no register matches $pattern"
  }
  puts "floorplan: $members registers held in the $side column"
}

# Taps, and rows cut around the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
if {$keep_pin_order} {
  # Pins in release 1.1's order: each keeps its edge, its layer and its place in the order along
  # the edge, at the same share of the edge's length, on the nearest track of its layer past the
  # pin before it
  source_settings pins
  set tech [ord::get_db_tech]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  lassign $release_die release_width release_height
  foreach {edge pins} $release_pins {
    set vertical [expr {$edge in {top bottom}}]
    set scale [expr {$vertical ? $die_width / $release_width : $die_height / $release_height}]
    set last [dict create]
    set previous -1
    foreach pin $pins {
      lassign $pin name layer place
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
      set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
      set least [expr {max($previous + 1, [dict exists $last $layer] ? [dict get $last $layer] + $pitch : 0)}]
      set target [expr {max(round($place * $scale * $dbu), $least)}]
      set best ""
      foreach track $tracks {
        if {$track >= $least && ($best eq "" || abs($track - $target) < abs($best - $target))} {
          set best $track
        }
      }
      if {$best eq ""} {
        error "floorplan: no track of $layer left for $name on the $edge edge"
      }
      dict set last $layer $best
      set previous $best
      set along [expr {$best / double($dbu)}]
      switch $edge {
        left {set location [list 0 $along]}
        right {set location [list $die_width $along]}
        bottom {set location [list $along 0]}
        top {set location [list $along $die_height]}
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
  }

  # Stop unless every edge holds its pins in release 1.1's order
  foreach {edge pins} $release_pins {
    set vertical [expr {$edge in {top bottom}}]
    set found {}
    foreach pin $pins {
      set bterm [$block findBTerm [lindex $pin 0]]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      lappend found [list [lindex $pin 0] $centre]
    }
    set order [lmap item [lsort -integer -index 1 $found] {lindex $item 0}]
    set expected [lmap pin $pins {lindex $pin 0}]
    if {$order ne $expected} {
      set index 0
      while {[lindex $order $index] eq [lindex $expected $index]} {
        incr index
      }
      error "floorplan: the pins of the $edge edge are out of release 1.1's order from [lindex $expected $index]\
        ([lsort -integer -index 1 $found] at $index: [lrange [lsort -integer -index 1 $found] $index [expr {$index + 2}]])"
    }
  }
  puts "floorplan: [llength [$block getBTerms]] ports, signal pins in release 1.1's order on every edge"
} else {
  # Pins by edge
  foreach {edge patterns} $pin_edges {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set_io_pin_constraint -pin_names $names -region $edge:*
  }

  # Clock pins in the middle of the north edge
  set middle [expr {$core_x0 + $core_width / 2}]
  set_io_pin_constraint -pin_names $clock_pins \
    -region [format "top:%.3f-%.3f" [expr {$middle - $clock_pin_span / 2}] [expr {$middle + $clock_pin_span / 2}]]

  # Credit pins above the credit memory
  set credit_pins [lmap port [get_ports cr_*] {get_full_name $port}]
  set_io_pin_constraint -pin_names $credit_pins \
    -region [format "top:%.3f-%.3f" [expr {$credit_x - $credit_pin_span / 4}] [expr {$credit_x + 3 * $credit_pin_span / 4}]]

  # Pass-through pins, each output level with its input
  lassign $pass_through_buses west_bus east_bus
  set die_x1 [expr {$core_x1 + $core_margin}]
  set bits [llength [get_ports $west_bus*]]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set y [expr {$core_y0 + ($bit + 0.5) * $core_height / $bits}]
    place_pin -pin_name "$west_bus\[$bit\]" -layer $pass_through_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "$east_bus\[$bit\]" -layer $pass_through_layer -location [list $die_x1 $y] -force_to_die_boundary
  }

  # The other pins
  place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers
}

# Power grid
source $flow_dir/pdn.tcl

# Stop on a fault
check_supplies
check_macros
check_constraints

# Checks of the layout tool, where it has its own
if {[file exists $::env(LAYOUT_HOOKS)/floorplan.tcl]} {
  source $::env(LAYOUT_HOOKS)/floorplan.tcl
}

# Write the database and the report
write_db $stage_dir/ers.odb
write_def $stage_dir/ers.def
set report [open $stage_dir/report.txt w]
puts $report "Floorplan of ers"
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
puts $report [format "cells after the scan swap %.1f um2 (%d scan flops), macros %.1f um2" $cell_area $flop_count $macro_area]
puts $report [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "west column %.3f um, east column %.3f um" $west_column $east_column]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "macro %-40s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
close $report
puts "floorplan: written to $stage_dir"
