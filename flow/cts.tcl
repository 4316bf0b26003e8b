# Clock trees of the ers level

set flow_dir $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
read_db $::env(PLACE_DB)
source $flow_dir/setup.tcl
source_settings cts
source $flow_dir/backend.tcl
read_sdc -mode func $::env(FUNC_SDC)

# Checks and options of the layout tool, where it has its own
if {[file exists $::env(LAYOUT_HOOKS)/cts.tcl]} {
  source $::env(LAYOUT_HOOKS)/cts.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Soften the channel keepouts, or remove them where the settings say so. They served global
# placement, and legalization reads a partial keepout as a hard one, which makes the taps under it
# placement faults.
foreach blockage [$block getBlockages] {
  if {$channel_keepouts eq "remove"} {
    odb::dbBlockage_destroy $blockage
  } else {
    $blockage setSoft
  }
}

# Centre of a pin of the block, in microns
proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Put a cell with its centre at a point, in microns
proc move_cell {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {int(round($x * $dbu - [$master getWidth] / 2.0))}] \
    [expr {int(round($y * $dbu - [$master getHeight] / 2.0))}]
  $inst setPlacementStatus PLACED
}

# Fix a cell on the row and site nearest a point, in microns, in the row's orientation
proc fix_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}]
    if {[$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set origin [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
  set left [expr {$origin + int(round(($x * $dbu - [$master getWidth] / 2.0 - $origin) / double($site))) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# Buffer every port that switches, so that no port meets logic directly. Clock ports drive
# their mux alone. scan_in and scan_en are held by case analysis in func and switch in shift,
# so they get their buffers by hand. Each scan_in feeds the first scan input of its chain
# with no logic between, so its buffer is a delay cell: sign-off read the hold of that hop
# 9 ps worse than the router at FF, and missed it by 0.9 ps.
if {$keep_port_drivers} {
  buffer_ports -inputs -buffer_cell $port_buffer

  # An output whose pin an inverter or a buffer drives alone has its port cell already; every other
  # output gets a buffer
  set output_buffers 0
  foreach port [all_outputs] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [get_full_name $port] in $unbuffered_ports} {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    set drivers [lsearch -all -inline -exact [lmap pin $pins {get_property $pin direction}] output]
    if {[llength $pins] == 1 && [llength $drivers] == 1} {
      set reference [get_property [get_cells -of_objects $pins] ref_name]
      if {[string match INV* $reference] || [string match BUF* $reference]} {
        continue
      }
    }
    if {$isolate_output_ports} {
      insert_buffer -load_pins $port -buffer_cell $port_buffer -buffer_name output_buffer -net_name output_driver
    } else {
      insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer
    }
    incr output_buffers
  }
  puts "cts: $output_buffers outputs got a buffer"
} else {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
}

# scan_mode reaches the clock muxes and the reset synchronizers across the die. Where the settings
# name a buffer for it, that buffer drives it from among its loads, since repair leaves a net under
# case analysis alone.
if {$scan_mode_buffer ne ""} {
  set mode_buffer [insert_buffer -net scan_mode -buffer_cell $scan_mode_buffer -buffer_name scan_mode_buffer \
    -net_name scan_mode_loads]
  set mode_buffer [$block findInst [get_full_name $mode_buffer]]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$mode_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  $mode_buffer setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  $mode_buffer setPlacementStatus PLACED
  puts "cts: scan_mode drives $loads loads through [$mode_buffer getName]"
}

# Delay cells on the scan inputs and a buffer on scan_en
unset_dont_use $scan_input_buffer
foreach port [get_ports -quiet {scan_in* scan_en}] {
  set cell [expr {[string match scan_in* [get_full_name $port]] ? $scan_input_buffer : $port_buffer}]
  insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell $cell
}
set_dont_use $scan_input_buffer

# Stand each port buffer on the cell it serves, so that it is legalized beside that cell, also
# inside the edge columns, and not at the die edge
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] getName] ni [list $port_buffer $scan_input_buffer]} {
      continue
    }
    set other [[$buffer findITerm [expr {[$iterm isInputSignal] ? "Y" : "A"}]] getNet]
    foreach far [$other getITerms] {
      if {[$far getInst] ne $buffer} {
        $buffer setLocation {*}[[$far getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr port_buffers
        break
      }
    }
  }
}
puts "cts: $port_buffers port buffers"

# Find the clock muxes: each functional clock port drives one
set muxes {}
foreach port {clk_core clk_cfg clk_fab} {
  set cells [get_cells -of_objects [get_pins -of_objects [get_nets $port] -filter "direction == input"]]
  if {[llength $cells] != 1 || ![string match *clock_mux* [get_full_name $cells]]} {
    error "cts: $port does not drive exactly one clock mux"
  }
  dict set muxes $port [$block findInst [get_full_name $cells]]
}

# Free the clock cells that the settings take from SLVT, which stays barred outside repair, until
# the tree, its pads and the macro clock buffers stand
set slvt_clock_cells [lsearch -all -inline [lsort -unique [concat $scan_clock_buffer $clock_root_buffer \
  $clock_tree_buffers $root_pad_buffer $macro_clock_buffers]] *_ASAP7_75t_SL]
if {[llength $slvt_clock_cells]} {
  unset_dont_use $slvt_clock_cells
}

# Buffer scan_clk in the first row under its pin, so the port drives one cell, and fix the
# muxes on a diamond below that buffer: the clock pins sit together in the middle of the north
# edge, the Manhattan length from the buffer to each mux input is the same, and each mux
# stays within a few microns of its own pin
lassign [port_centre scan_clk] scan_x scan_y
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set scan_tap [insert_buffer -net scan_clk -buffer_cell $scan_clock_buffer -buffer_name scan_clock_tap]
set scan_tap [$block findInst [get_full_name $scan_tap]]
fix_cell $scan_tap $scan_x [expr {$core_top - 0.2}]
set tap_box [[$scan_tap findITerm Y] getBBox]
set tap_x [expr {([$tap_box xMin] + [$tap_box xMax]) / 2.0 / $dbu}]
set tap_y [expr {([$tap_box yMin] + [$tap_box yMax]) / 2.0 / $dbu}]
set order [lsort -real -index 1 [lmap port [dict keys $muxes] {list $port [lindex [port_centre $port] 0]}]]
foreach item $order offset [list [expr {-$mux_spread}] 0.0 $mux_spread] {
  set mux [dict get $muxes [lindex $item 0]]
  fix_cell $mux [expr {$tap_x + $offset}] [expr {$tap_y - ($mux_tap_length - abs($offset))}]
}

# Copy each clock gate whose registers spread over more than gate_span_max microns, one copy
# for each tile of gate_tile microns that holds at least gate_tile_min of them, so that every
# gated subtree stays local. Each copy takes the gate's clock, enable and test enable.
set gate_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set xs [lmap iterm $sinks {expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}}]
  set ys [lmap iterm $sinks {expr {[lindex [$iterm getAvgXY] 2] / double($dbu)}}]
  if {![llength $sinks]} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - $x0, [tcl::mathfunc::max {*}$ys] - $y0)}]
  if {$span <= $gate_span_max} {
    continue
  }

  # Sinks by tile, small tiles joined to the nearest large one
  set tiles [dict create]
  foreach iterm $sinks x $xs y $ys {
    dict lappend tiles [list [expr {int(($x - $x0) / $gate_tile)}] [expr {int(($y - $y0) / $gate_tile)}]] [list $iterm $x $y]
  }
  set large [dict filter $tiles script {key members} {expr {[llength $members] >= $gate_tile_min}}]
  if {[dict size $large] < 2} {
    continue
  }
  dict for {key members} $tiles {
    if {[dict exists $large $key]} {
      continue
    }
    lassign $key tx ty
    set nearest [lindex [lsort -real -index 1 [lmap other [dict keys $large] {
      list $other [expr {hypot([lindex $other 0] - $tx, [lindex $other 1] - $ty)}]}]] 0 0]
    dict set large $nearest [concat [dict get $large $nearest] $members]
  }

  # The gate keeps the tile nearest to it, each other tile gets a copy at its centroid
  lassign [$inst getLocation] gate_x gate_y
  set gate_x [expr {$gate_x / double($dbu)}]
  set gate_y [expr {$gate_y / double($dbu)}]
  set centroids [dict map {key members} $large {
    list [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}] \
         [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / [llength $members]}]
  }]
  set kept [lindex [lsort -real -index 1 [lmap key [dict keys $centroids] {
    lassign [dict get $centroids $key] cx cy
    list $key [expr {hypot($cx - $gate_x, $cy - $gate_y)}]}]] 0 0]
  set copy 0
  dict for {key members} $large {
    if {$key eq $kept} {
      continue
    }
    incr copy
    set name "[$inst getName]_copy$copy"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [$clone findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [dict get $centroids $key] cx cy
    move_cell $clone $cx $cy
    incr gate_copies
  }
}
puts "cts: $gate_copies copies of wide clock gates"

# Take the macro clock pins off the tree, so the tree builder gives them no macro tree
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    dict set macro_clocks $inst [$clock_pin getNet]
    $clock_pin disconnect
  }
}
puts "cts: [dict size $macro_clocks] macro clock pins taken off the tree"

# Clock muxes and clock gates in LVT, like the tree buffers: each mux took 40 ps at SS in RVT.
# The tree builder may copy LVT gates too, so they are freed while it runs.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set mux_cell [expr {[string match AO22x2_ASAP7_75t_R $master] && [string match *clock_mux* [$inst getName]]}]
  if {[string match ICG*_ASAP7_75t_R $master] || $mux_cell} {
    $inst swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_L} $master]]
    incr swapped
  }
}
puts "cts: $swapped clock muxes and gates swapped to LVT"
unset_dont_use $clock_gate_cells

# Keep each clock mux single while the builder copies gates, so every tree has one root
foreach mux [dict values $muxes] {
  set_dont_touch [get_cells [$mux getName]]
}

# Build the three trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
  -sink_clustering_max_diameter $sink_cluster_diameter {*}$clock_tree_options
foreach mux [dict values $muxes] {
  unset_dont_touch [get_cells [$mux getName]]
}
set_dont_use $clock_gate_cells

# Take out the buffer that the tree builder puts between each clock pin and its mux. The mux
# stands a few microns from the pin, and the buffer only adds its delay to the insertion.
set port_buffers {}
foreach port [dict keys $muxes] {
  foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] ne [[dict get $muxes $port] getName] && [string match BUF* [get_property $cell ref_name]]} {
      lappend port_buffers [get_full_name $cell]
    }
  }
}
if {[llength $port_buffers]} {
  remove_buffers $port_buffers
}
estimate_parasitics -placement

# Move each lockup latch beside the flop that shifts into it and clock it from that flop's leaf.
# The latch stood beside the next flop of its chain, in the other domain's area, where the builder
# gave it a leaf of its own that came 10 ps ahead of every register of its clock.
set latches {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lappend latches $inst
  }
}
set moved_latches 0
foreach latch $latches {
  set launch ""
  set net [[$latch findITerm D] getNet]
  for {set step 0} {$step < 8 && $launch eq ""} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set clock_iterm [$driver findITerm CLK]
    if {$clock_iterm ne "NULL"} {
      set launch $clock_iterm
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$launch eq ""} {
    error "cts: no flop shifts into [$latch getName]"
  }
  set clock_pin [$latch findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [$launch getNet]
  $latch setLocation {*}[[$launch getInst] getLocation]
  $latch setPlacementStatus PLACED
  incr moved_latches

  # Take out a leaf buffer that drove the latch alone
  set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    foreach iterm [$old_net getITerms] {
      set buffer [$iterm getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
      }
    }
    odb::dbNet_destroy $old_net
  }
}
estimate_parasitics -placement
puts "cts: $moved_latches lockup latches moved beside the flops that shift into them"

# Pad the roots of clk_cfg and clk_fab until their registers lie among those of clk_core.
# The core and cfg registers must stand within the specification's spread of each other, and
# scan_clk reaches all three trees in shift mode. A pad stays only while it narrows the joint
# spread, so no tree is delayed further than its registers need.
set core_pins [register_clock_pins clk_core]
foreach port {clk_cfg clk_fab} {
  set mux [dict get $muxes $port]
  set root [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells [$mux getName]] -filter "direction == output"]]]
  set location [$mux getLocation]
  set pad_location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu) - 1.0}]]
  set pins [concat $core_pins [register_clock_pins $port]]
  set spread [arrival_spread $pins]
  set pads 0
  while {1} {
    set pad [insert_buffer -net $root -buffer_cell $root_pad_buffer -buffer_name clock_pad_$port -location $pad_location]
    estimate_parasitics -placement
    set padded [arrival_spread $pins]
    set pad_name [get_full_name $pad]
    if {$pad_name eq ""} {
      error "cts: no pad was inserted at the root of $port"
    }
    if {$padded > $spread - $pad_gain_min} {
      remove_buffers $pad_name
      estimate_parasitics -placement
      break
    }
    set spread $padded
    incr pads
  }
  puts [format "cts: clk_core and %s registers within %.1f ps after %d root pads" $port $spread $pads]
}

# Hang each macro on the clk_core tree through a buffer of its own, fed from the tree net
# that brings its clock pin closest to the middle of the lead window before the registers
# that drive it. A macro clock pin loads as much as 40 register clock pins.
set core_root [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells [[dict get $muxes clk_core] getName]] -filter "direction == output"]]]
set tree_nets {}
set frontier [list $core_root]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend tree_nets $net
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend frontier [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
}
puts "cts: [llength $tree_nets] nets on the ungated clk_core tree"

set macro_leads {}
set buffer_delays {}
dict for {inst old_net} $macro_clocks {
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */clk]
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock]
        && ![string match fakeram* [get_property [get_cells -of_objects $start] ref_name]]} {
      lappend drivers $start
    }
  }
  set target [expr {[mean_arrival $drivers] - ($macro_lead_min + $macro_lead_max) / 2.0}]

  # Buffer beside the clock pin
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set side [expr {[[$inst getBBox] xMin] / double($dbu) < $pin_x - 1.0 ? 1.0 : -1.0}]
  set macro_net [odb::dbNet_create $block "${name}_clock"]
  $clock_pin connect $macro_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_clock_buffers 0]] "${name}_clock_buffer"]
  [$buffer findITerm Y] connect $macro_net
  move_cell $buffer [expr {$pin_x + $side * 3.0}] $pin_y

  # Tree nets by their driver's arrival and distance to the pin
  set candidates {}
  foreach net $tree_nets {
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    set driver_box [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2.0 / $dbu - $pin_x) \
                      + abs(([$driver_box yMin] + [$driver_box yMax]) / 2.0 / $dbu - $pin_y)}]
    lappend candidates [list $net [get_property $driver arrival_max_rise] $distance]
  }

  # Measure the delay of each buffer size once, from the nearest tree net
  if {![dict size $buffer_delays]} {
    lassign [lindex [lsort -real -index 2 $candidates] 0] net net_arrival
    [$buffer findITerm A] connect [$block findNet $net]
    foreach cell $macro_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      dict set buffer_delays $cell [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $net_arrival}]
    }
    [$buffer findITerm A] disconnect
    puts "cts: macro clock buffer delays [dict map {cell delay} $buffer_delays {format %.1f $delay}]"
  }

  # Rank the pairs of tree net and buffer size by the arrival they promise, with long wires
  # counted against them, then keep the first pair that lands in the window
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net net_arrival distance
    dict for {cell delay} $buffer_delays {
      set guess [expr {$net_arrival + $delay + $wire_delay_per_um * $distance}]
      lappend ranked [list [expr {abs($guess - $target) + $distance_weight * $distance}] $net $cell]
    }
  }
  set best ""
  set middle [expr {($macro_lead_min + $macro_lead_max) / 2.0}]
  foreach pair [lrange [lsort -real -index 0 $ranked] 0 7] {
    lassign $pair score net cell
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    [$buffer findITerm A] connect [$block findNet $net]
    estimate_parasitics -placement
    set lead [expr {$target + $middle - [get_property [get_pins $name/clk] arrival_max_rise]}]
    if {$best eq "" || abs($lead - $middle) < abs([lindex $best 2] - $middle)} {
      set best [list $net $cell $lead]
    }
    [$buffer findITerm A] disconnect
    if {abs($lead - $middle) < $macro_lead_tolerance} {
      break
    }
  }
  lassign $best net cell lead
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  [$buffer findITerm A] connect [$block findNet $net]
  dict set macro_leads $name $lead
  puts [format "cts: %s clocked from %s through %s, %.1f ps ahead of its %d driving registers" \
    $name $net $cell $lead [llength $drivers]]
}

if {[llength $slvt_clock_cells]} {
  set_dont_use $slvt_clock_cells
}

# Legalize the muxes, the tree and the macro clock buffers together. Cells stay where global
# placement left them until now, because legal rows packed the edge columns so tightly that
# the tree's leaves there landed 50 um from their registers.
keep_in_regions
detailed_placement
estimate_parasitics -placement
report_clock_spread "cts: legal tree"
foreach port [dict keys $muxes] {
  set box [[[dict get $muxes $port] findITerm B1] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts [format "cts: %s mux input at %.3f %.3f, scan_clk tap %.2f um" $port $x $y \
    [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
}

# Time both modes with the tree propagated
load_modes
estimate_parasitics -placement

# Repair setup at SS, SLVT allowed here alone
unset_dont_use $repair_flavor_cells
set_dont_use $small_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $repair_flavor_cells

# Repair hold at every corner of both modes with the hold buffers freed, where the settings
# repair it at this stage at all
if {$hold_margin ne "none"} {
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_buffers
} else {
  puts "cts: hold is left to the later stages"
}

# Legalize, with a buffer behind every input port again
buffer_bare_inputs $port_buffer $unbuffered_ports
keep_in_regions
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_spread "cts: repaired, latest of both modes"

# Write the database and the reports
write_db $stage_dir/ers.odb
write_stage_report $stage_dir/report.txt "Clock trees and repair of ers"
set report [open $stage_dir/report.txt a]
puts $report ""
puts $report "macro clock lead over the driving registers (ps at SS)"
dict for {name lead} $macro_leads {
  puts $report [format "  %-44s %6.1f" $name $lead]
}
close $report
report_clock_skew -corner SS >> $stage_dir/report.txt
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew cap fanout} -digits 1 > $stage_dir/paths.txt
report_checks -path_delay min -scenes FF -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $stage_dir/paths.txt
puts "cts: written to $stage_dir"
