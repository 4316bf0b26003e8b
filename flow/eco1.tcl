# Functional ECO of the routed ers level

set flow_dir $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# A run may restart from the database that an earlier run saved after a step
set first_step [expr {[info exists ::env(ECO1_FROM_STEP)] ? $::env(ECO1_FROM_STEP) : 1}]
if {$first_step == 1} {
  read_db $::env(START_DB)
} else {
  read_db $stage_dir/step[expr {$first_step - 1}].odb
}
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

# Settings of the level that SETTINGS_DIR names, with the ECO's own from ECO_SETTINGS (eco1.tcl of
# release 1.1 unless it names another)
set eco_settings [expr {[info exists ::env(ECO_SETTINGS)] ? $::env(ECO_SETTINGS) : "eco1"}]
source_settings place cts route $eco_settings
source $flow_dir/backend.tcl
source $::env(ECO_PATCH)

# Checks of the layout tool, where it has its own
if {[file exists $::env(LAYOUT_HOOKS)/eco1.tcl]} {
  source $::env(LAYOUT_HOOKS)/eco1.tcl
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set domain_of_net [dict create]
set target [dict create]

proc save_step {step label} {
  write_db $::stage_dir/step$step.odb
  puts "eco1: step $step ($label) saved to $::stage_dir/step$step.odb"
}

proc fill_cell {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc is_buffer {master_name} {
  expr {[string match BUF* $master_name] || [string match HB* $master_name]}
}

proc is_repeater {master_name} {
  expr {[is_buffer $master_name] || [string match INV* $master_name]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Cells with master and place, and nets with their pins, to find what an edit touched
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[fill_cell $inst]} {
      continue
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc wire_digests {} {
  set digests [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set digests [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $digests
}

proc write_state {path names} {
  set file [open $path w]
  foreach name $names {
    puts $file [list set ::$name [set ::$name]]
  }
  close $file
}

# Nets whose pins, or whose cells' masters or places, changed since the last route
proc touched_nets {} {
  set instances [instance_states]
  set pins [net_pins]
  set touched {}
  dict for {name names} $pins {
    if {![dict exists $::routed_pins $name] || [dict get $::routed_pins $name] ne $names} {
      lappend touched $name
      continue
    }
    foreach pin $names {
      set inst [lindex [split $pin /] 0]
      if {[dict exists $instances $inst] && (![dict exists $::routed_instances $inst]
          || [dict get $::routed_instances $inst] ne [dict get $instances $inst])} {
        lappend touched $name
        break
      }
    }
  }
  return $touched
}

# Net that stands for a leaf or a new net of the patch
proc patch_net {reference} {
  set block [ord::get_db_block]
  if {[dict exists $reference net]} {
    set net [$block findNet [dict get $reference net]]
    if {$net eq "NULL"} {
      error "eco1: the patch names net [dict get $reference net], which was not created"
    }
    return $net
  }
  if {[dict exists $reference database_net]} {
    set net [$block findNet [dict get $reference database_net]]
    if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
      error "eco1: the patch reads net [dict get $reference database_net], which has no driver in the database"
    }
    return $net
  }
  if {[dict exists $reference register]} {
    set inst [$block findInst [dict get $reference register]]
    if {$inst eq "NULL"} {
      error "eco1: no register [dict get $reference register] in the database"
    }
    set iterm [$inst findITerm [dict get $reference pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco1: [dict get $reference register] has no net on [dict get $reference pin]"
    }
    return [$iterm getNet]
  }
  if {[dict exists $reference port]} {
    return [input_port_net [dict get $reference port]]
  }
  if {[dict exists $reference macro]} {
    set inst [$block findInst [dict get $reference macro]]
    if {$inst eq "NULL"} {
      error "eco1: no macro [dict get $reference macro] in the database"
    }
    set iterm [$inst findITerm [dict get $reference pin]]
    if {$iterm eq "NULL"} {
      error "eco1: macro [dict get $reference macro] has no pin [dict get $reference pin]"
    }
    if {[$iterm getNet] eq "NULL"} {
      set name [regsub -all {[^A-Za-z0-9_]} "[dict get $reference macro]_[dict get $reference pin]" _]
      $iterm connect [odb::dbNet_create $block $::eco_prefix$name]
    }
    return [$iterm getNet]
  }
  error "eco1: unknown reference in the patch: $reference"
}

# An input port is read behind its buffer, so every port keeps exactly its buffer
proc input_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco1: no input port $port in the database"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_buffer [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [output_net [[lindex $loads 0] getInst]]
  }
  if {$port in $::unbuffered_ports} {
    return $net
  }
  error "eco1: input port $port has no buffer of its own"
}

# Input of the buffer that drives an output port
proc output_port_pin {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco1: no output port $port in the database"
  }
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
    error "eco1: output port $port is not driven by a buffer"
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# A clock gate and the copies that the tree builder made of it, named clone_N_ and _copyN after
# it, share the root of their enable behind buffers
proc enable_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[lindex [lmap pin [[$driver getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
  }
  return NULL
}

proc clock_gate_pins {name pin} {
  set block [ord::get_db_block]
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "eco1: no clock gate $name in the database"
  }
  set root [enable_root [$gate findITerm $pin]]
  set flat [string map {. _ \\ {} \[ _ \] _} $name]
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    regsub {_copy[0-9]+$} [regsub {^clone_[0-9]+_} [$inst getName] {}] {} origin
    if {$inst ne $gate && $origin ne $flat && $origin ne $name} {
      continue
    }
    if {[enable_root [$inst findITerm $pin]] ne $root} {
      error "eco1: copy [$inst getName] of clock gate $name has an enable of its own"
    }
    lappend pins [$inst findITerm $pin]
  }
  return $pins
}

# Functional clock that reaches a clock net through buffers, gates and muxes
proc clock_domain {net} {
  if {[dict exists $::domain_of_net [$net getName]]} {
    return [dict get $::domain_of_net [$net getName]]
  }
  set ports {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] in $::scan_domains} {
        lappend ports [$bterm getName]
      }
    }
    set driver [driver_of $current]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend queue [$iterm getNet]
    }
  }
  set ports [lsort -unique $ports]
  if {[llength $ports] != 1} {
    error "eco1: clock net [$net getName] reaches [llength $ports] functional clocks ($ports)"
  }
  dict set ::domain_of_net [$net getName] $ports
  return $ports
}

proc flop_domain {inst} {
  clock_domain [[$inst findITerm CLK] getNet]
}

# Cells that the sweep never removes
proc protected {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(SDF|DFF|DLL|DHL|ICG)} $name]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc is_lockup_latch {inst} {
  expr {[string match DLL* [[$inst getMaster] getName]] && [string match scan_lockup_* [$inst getName]]}
}

# Scan input of the next element of a chain, reached from a net through buffers and inverters:
# a flop's SI, a lockup latch's D, or the input of the buffer that drives scan_out
proc chain_successor {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[is_lockup_latch $inst] && $pin eq "D"} {
        lappend found [list latch $iterm]
      } elseif {[is_repeater $master]} {
        set out [output_net $inst]
        if {$out eq "NULL"} {
          continue
        }
        if {[lsearch -glob [lmap bterm [$out getBTerms] {$bterm getName}] scan_out*] >= 0} {
          lappend found [list end $iterm]
        } else {
          lappend queue $out
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco1: net [$net getName] leads to [llength $found] scan chain elements"
  }
  return [lindex $found 0]
}

# Element that drives a scan input: a flop, a lockup latch or scan_in
proc chain_source {net} {
  while {$net ne "NULL"} {
    if {[lsearch -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_in*] >= 0} {
      return [list start NULL]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {[is_lockup_latch $inst]} {
      return [list latch $inst]
    }
    if {![is_repeater $master]} {
      break
    }
    set net [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
  }
  error "eco1: a scan input is driven by no flop, latch or scan_in"
}

# Put a new flop into a chain beside the nearest flop of its domain that has a free side:
# after it where the next element is a flop of the domain or the end, before it where the
# element ahead is a flop of the domain, a lockup latch or scan_in
proc stitch_flop {flop domain} {
  set block [ord::get_db_block]
  set here [dict get $::target [$flop getName]]
  set first_stage [string match $::synchronizer_first_stage [$flop getName]]
  set candidates {}
  foreach inst [$block getInsts] {
    if {$inst ne $flop && [string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced]
        && [[$inst findITerm SI] getNet] ne "NULL"} {
      lappend candidates [list [distance $here [center $inst]] $inst]
    }
  }
  set tried 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set neighbour [lindex $candidate 1]
    if {[flop_domain $neighbour] ne $domain} {
      continue
    }
    if {[incr tried] > $::chain_candidates} {
      break
    }
    set output [[$flop findITerm QN] getNet]
    lassign [chain_successor [[$neighbour findITerm QN] getNet]] kind pin
    if {($kind eq "flop" && [flop_domain [$pin getInst]] eq $domain) || ($kind eq "end" && !$first_stage)} {
      set net [$pin getNet]
      $pin disconnect
      $pin connect $output
      [$flop findITerm SI] connect $net
      return "after [$neighbour getName]"
    }
    set scan_input [$neighbour findITerm SI]
    lassign [chain_source [$scan_input getNet]] kind source
    if {$kind in {start latch} || ($kind eq "flop" && [flop_domain $source] eq $domain)} {
      set net [$scan_input getNet]
      $scan_input disconnect
      [$flop findITerm SI] connect $net
      $scan_input connect $output
      return "before [$neighbour getName]"
    }
  }
  error "eco1: no place in a chain for [$flop getName] among the nearest flops of $domain"
}

# Walk each chain from scan_in to scan_out and check the rules of the stitching
proc check_chains {} {
  set block [ord::get_db_block]
  set lengths {}
  set faults {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set previous_domain ""
    set latched 0
    set last ""
    while 1 {
      lassign [chain_successor $net] kind pin
      if {$kind eq "end"} {
        break
      }
      set inst [$pin getInst]
      if {$kind eq "latch"} {
        set latched 1
        set net [output_net $inst]
        continue
      }
      set domain [flop_domain $inst]
      if {$previous_domain ne "" && $domain ne $previous_domain && !$latched} {
        lappend faults "chain $chain changes from $previous_domain to $domain at [$inst getName] without a lockup latch"
      }
      set previous_domain $domain
      set latched 0
      set last [$inst getName]
      incr count
      set net [[$inst findITerm QN] getNet]
      if {$count > 100000} {
        error "eco1: chain $chain does not end"
      }
    }
    if {[string match $::synchronizer_first_stage $last]} {
      lappend faults "chain $chain ends on the first stage $last"
    }
    lappend lengths $count
  }
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  foreach length $lengths {
    if {abs($length - $mean) > $::chain_tolerance * $mean} {
      lappend faults "a chain of $length flops is more than [expr {round(100 * $::chain_tolerance)}]% from the mean of $mean"
    }
  }
  if {[llength $faults]} {
    error "eco1: scan chains broken:\n  [join $faults "\n  "]"
  }
  puts "eco1: $::scan_chain_count chains of [join $lengths { }] flops"
  return $lengths
}

# Pull each new cell to the mean place of its connections: every pin of a new net, and the
# driver of an old net that it reads
proc place_new_cells {insts} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set movable [dict create]
  foreach inst $insts {
    dict set movable [$inst getName] $inst
  }
  set links [dict create]
  foreach inst $insts {
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[dict exists $::start_pins [$net getName]]} {
        set others [expr {[$iterm isInputSignal] ? [list [driver_of $net]] : {}}]
      } else {
        set others [$net getITerms]
        if {[llength $others] > $::eco_placement_fanout} {
          continue
        }
      }
      foreach other $others {
        if {$other eq "NULL" || [$other getInst] eq $inst} {
          continue
        }
        set name [[$other getInst] getName]
        if {[dict exists $movable $name]} {
          lappend moving $name
        } elseif {[[$other getInst] isPlaced]} {
          lappend fixed [center [$other getInst]]
        }
      }
    }
    dict set links [$inst getName] [list $fixed $moving]
    if {[llength $fixed]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 0}]] / [llength $fixed]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 1}]] / [llength $fixed]}]
      dict set ::target [$inst getName] [list $x $y]
    } else {
      dict set ::target [$inst getName] $middle
    }
  }
  for {set round 0} {$round < $::eco_placement_rounds} {incr round} {
    dict for {name link} $links {
      lassign $link fixed moving
      set points [concat $fixed [lmap other $moving {dict get $::target $other}]]
      if {[llength $points]} {
        dict set ::target $name [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
      }
    }
  }
  dict for {name inst} $movable {
    lassign [dict get $::target $name] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Hold every old cell where it stands, and as it is, while repair and legalization change the
# new logic: placed cells are locked, and all are dont_touch
proc hold_old_cells {} {
  set held [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_instances [$inst getName]]} {
      continue
    }
    dict set held [$inst getName] [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    $inst setDoNotTouch 1
  }
  return $held
}

proc release_old_cells {held} {
  dict for {name state} $held {
    lassign $state inst status touch
    $inst setPlacementStatus $status
    $inst setDoNotTouch $touch
  }
}

# Legalize the new cells among the held old ones
proc place_new {} {
  set held [hold_old_cells]
  keep_in_regions
  detailed_placement
  release_old_cells $held
  check_placement
}

# New cells and nets of the stage carry its prefix, whatever command made them
proc rename_new {} {
  set renamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_instances $name] && ![string match $::eco_prefix* $name] && ![dict exists $::new_registers $name]
        && ![fill_cell $inst]} {
      $inst rename $::eco_prefix$name
      incr renamed
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $::start_pins $name] && ![string match $::eco_prefix* $name]} {
      $net rename $::eco_prefix$name
      incr renamed
    }
  }
  return $renamed
}

# Route the touched nets again: their wires go, the global router updates their guides and
# the detailed router routes them. The global router counts a net as changed only through an
# edit in its session, so each touched net is unhooked from one pin and hooked back.
proc reroute {label} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set touched [touched_nets]
  set wired 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wired
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    dict set ::rerouted $name 1
  }
  global_route -end_incremental
  detailed_route -output_drc $::stage_dir/drc.txt -verbose 1
  for {set pass 0} {$pass < $::extra_route_passes && [router_violations]} {incr pass} {
    detailed_route -output_drc $::stage_dir/drc.txt -verbose 1
  }
  set ::routed_instances [instance_states]
  set ::routed_pins [net_pins]
  set ::final_wires [wire_digests]
  write_state $::stage_dir/routed_state.tcl {routed_instances routed_pins rerouted final_wires}
  set violations [router_violations]
  puts "eco1: $label: [llength $touched] nets touched, $wired wires removed, $violations router violations"
  if {$violations} {
    error "eco1: $violations router violations left after $label, see $::stage_dir/drc.txt"
  }
}

proc router_violations {} {
  if {![file exists $::stage_dir/drc.txt]} {
    return 0
  }
  set file [open $::stage_dir/drc.txt]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# Worst setup at SS and worst hold over every scene
proc worst_slacks {} {
  set setup [lindex [scene_slack SS max] 0]
  set hold [tcl::mathfunc::min {*}[lmap scene {SS TT FF shift_SS shift_TT shift_FF} {lindex [scene_slack $scene min] 0}]]
  list $setup $hold
}

# Step 1: note the start and remove the fill
if {$first_step <= 1} {
  set start_instances [instance_states]
  set start_pins [net_pins]
  set start_wires [wire_digests]
  set fill_count 0
  foreach inst [$block getInsts] {
    incr fill_count [fill_cell $inst]
  }

  # Note the gates that were dead already, which the sweep leaves alone
  set dead_at_start [dict create]
  foreach inst [$block getInsts] {
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      dict set dead_at_start [$inst getName] 1
    }
  }
  write_state $stage_dir/start_state.tcl {start_instances start_pins start_wires fill_count dead_at_start}

  remove_fillers
  foreach inst [$block getInsts] {
    if {[fill_cell $inst]} {
      error "eco1: fill cell [$inst getName] is left after remove_fillers"
    }
  }
  puts "eco1: $fill_count fill cells removed, [dict size $dead_at_start] gates dead at the start"
  save_step 1 start
} else {
  source $stage_dir/start_state.tcl
}

# Nothing is routed again before step 6, so a run that starts there routes against the start
if {$first_step <= 6} {
  set routed_instances $start_instances
  set routed_pins $start_pins
  set rerouted [dict create]
  set final_wires $start_wires
} else {
  source $stage_dir/routed_state.tcl
}

set new_registers [dict create]
foreach register $eco_patch_add_registers {
  dict set new_registers [string map {[ \\[ ] \\]} [dict get $register name]] $register
}

# Step 2: the new cones, the new registers' outputs, and the endpoints rewired
if {$first_step <= 2} {
  set scan_master [$db findMaster $scan_flop]

  # Create the nets of the patch
  foreach register $eco_patch_add_registers {
    odb::dbNet_create $block [dict get $register output_net]
  }
  foreach cell $eco_patch_cells {
    dict for {pin name} [dict get $cell outputs] {
      if {[odb::dbNet_create $block $name] eq "NULL"} {
        error "eco1: net $name exists already"
      }
    }
  }

  # Create each new register as a scan flop, its output on its own net
  dict for {name register} $new_registers {
    if {[dict get $register master] ni $eco_register_masters} {
      error "eco1: new register $name is a [dict get $register master], which the flow does not map to a scan flop"
    }
    set flop [odb::dbInst_create $block $scan_master $name]
    if {$flop eq "NULL"} {
      error "eco1: instance $name exists already"
    }
    [$flop findITerm QN] connect [$block findNet [dict get $register output_net]]
  }

  # Create the cells of the cones and connect them
  foreach cell $eco_patch_cells {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
      error "eco1: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    if {$inst eq "NULL"} {
      error "eco1: instance [dict get $cell name] exists already"
    }
    dict for {pin name} [dict get $cell outputs] {
      [$inst findITerm $pin] connect [$block findNet $name]
    }
  }
  foreach cell $eco_patch_cells {
    set inst [$block findInst [dict get $cell name]]
    dict for {pin reference} [dict get $cell inputs] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco1: [dict get $cell master] has no pin $pin"
      }
      $iterm connect [patch_net $reference]
    }
  }
  dict for {name register} $new_registers {
    [[$block findInst $name] findITerm D] connect [patch_net [dict get $register data]]
  }

  # Move every changed endpoint onto its new cone
  set rewired 0
  foreach entry $eco_patch_rewire {
    set net [patch_net [dict get $entry net]]
    switch [dict get $entry kind] {
      register - macro {
        set inst [$block findInst [dict get $entry instance]]
        if {$inst eq "NULL"} {
          error "eco1: no instance [dict get $entry instance] in the database"
        }
        set pins [list [$inst findITerm [dict get $entry pin]]]
      }
      clock_gate {
        set pins [clock_gate_pins [dict get $entry instance] [dict get $entry pin]]
      }
      port {
        set pins [list [output_port_pin [dict get $entry port]]]
      }
    }
    foreach iterm $pins {
      if {$iterm eq "NULL"} {
        error "eco1: endpoint $entry has no pin in the database"
      }
      $iterm disconnect
      $iterm connect $net
      incr rewired
    }
  }
  puts "eco1: [llength $eco_patch_cells] cells and [dict size $new_registers] registers created, $rewired pins rewired"
  save_step 2 patch
}

# Step 3: clock, scan enable and chain of each new register; removed registers leave their chains
if {$first_step <= 3} {
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_instances [$inst getName]] && ![fill_cell $inst]} {
      lappend new_cells $inst
    }
  }
  place_new_cells $new_cells

  dict for {name register} $new_registers {
    set flop [$block findInst $name]
    set here [dict get $target [$flop getName]]
    set nearest ""
    foreach peer_name [dict get $register clock_peers] {
      set peer [$block findInst $peer_name]
      if {$peer eq "NULL" || ![string match SDFH* [[$peer getMaster] getName]]} {
        continue
      }
      set gap [distance $here [center $peer]]
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $peer
        set nearest_gap $gap
      }
    }
    if {$nearest eq ""} {
      error "eco1: no scan flop in the database shares the clock of $name"
    }
    [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    puts [format "eco1: %s on %s, clock of %s (%.1f um away)" $name [flop_domain $flop] [$nearest getName] \
      [expr {$nearest_gap / double($dbu)}]]
  }
  dict for {name register} $new_registers {
    set flop [$block findInst $name]
    puts "eco1: $name scanned [stitch_flop $flop [flop_domain $flop]]"
  }

  foreach name $eco_patch_remove_registers {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "eco1: no register $name to remove"
    }
    if {[string match SDFH* [[$flop getMaster] getName]]} {
      lassign [chain_successor [[$flop findITerm QN] getNet]] kind pin
      set net [[$flop findITerm SI] getNet]
      $pin disconnect
      $pin connect $net
    }
    odb::dbInst_destroy $flop
    puts "eco1: $name removed"
  }
  check_chains
  save_step 3 registers
}

# Step 4: remove the gates left dead, again and again, but never clock tree cells, taps, port
# buffers, registers, latches, clock gates or macros
if {$first_step <= 4} {
  set swept 0
  set queue [lmap inst [$block getInsts] {$inst getName}]
  while {[llength $queue]} {
    set next {}
    foreach name $queue {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $dead_at_start $name] || [protected $inst]} {
        continue
      }
      set loaded 0
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        lappend outputs $net
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set loaded 1
        }
      }
      if {$loaded || ![llength $outputs]} {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr swept
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      foreach net [lsort -unique $inputs] {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
          continue
        }
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
          lappend next [[$driver getInst] getName]
        }
      }
    }
    set queue [lsort -unique $next]
  }

  # Nets left without a driver, such as a removed register's output
  foreach net [$block getNets] {
    if {[$net isSpecial] || [driver_of $net] ne "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    if {[llength [$net getITerms]] == 0} {
      if {![dict exists $start_pins [$net getName]] || [llength [dict get $start_pins [$net getName]]]} {
        odb::dbNet_destroy $net
      }
    } else {
      error "eco1: net [$net getName] has loads but no driver after the sweep"
    }
  }
  puts "eco1: $swept dead gates removed"
  save_step 4 sweep
}

# Step 5: place the new cells among the locked old ones
if {$first_step <= 5} {
  place_new
  save_step 5 place
}

# Timing in both modes at every corner, and routing layers as in the routing stage
load_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Steps 6 and 7: route what changed, repair setup and hold on the extracted routes, and route
# again what the repair changed, in rounds. Old cells are locked and dont_touch during repair,
# so it sizes and buffers only the new logic and adds buffers on old nets at most: the old cells
# keep their masters and places, as the comparison with release 1.0 requires. Extraction drops
# the router's patches, so each round's database is saved before its extraction.
if {$first_step <= 6} {
  reroute "first route"
  save_step 6 routed

  # Give every net the global router's estimate first where sign-off's extraction runs in
  # another tool, which leaves the timer without wires until its SPEF is read
  if {$route_extraction eq "signoff"} {
    estimate_parasitics -global_routing
  }
  extract_routes $stage_dir/ers.spef
  write_stage_report $stage_dir/before_repair.txt "Functional ECO of ers, routed and extracted, before repair"
  lassign [worst_slacks] setup_worst hold_worst
  puts [format "eco1: before repair, worst setup %.1f ps, worst hold %.1f ps" $setup_worst $hold_worst]

  for {set round 1} {$round <= $eco_rounds && ($setup_worst < $setup_margin || $hold_worst < $hold_margin)} {incr round} {
    set held [hold_old_cells]

    # Repair only the side that misses its margin: hold repair also pads endpoints that meet
    # it narrowly, and that would rewire old nets that the ECO does not need to touch
    if {$hold_worst < $hold_margin} {
      unset_dont_use $hold_buffers
      repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
      set_dont_use $hold_buffers
    }
    repair_design -slew_margin $slew_margin
    if {$setup_worst < $setup_margin} {
      unset_dont_use $repair_flavor_cells
      set_dont_use $small_cells
      repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
      set_dont_use $repair_flavor_cells
    }
    buffer_bare_inputs $port_buffer $unbuffered_ports
    keep_in_regions
    detailed_placement
    release_old_cells $held
    check_placement
    puts "eco1: round $round renamed [rename_new] new cells and nets"
    reroute "round $round"
    save_step 6 "routed after round $round"
    if {$route_extraction eq "signoff"} {
      estimate_parasitics -global_routing
    }
    extract_routes $stage_dir/ers.spef
    lassign [worst_slacks] setup_worst hold_worst
    puts [format "eco1: after round %d, worst setup %.1f ps, worst hold %.1f ps" $round $setup_worst $hold_worst]
  }
  if {$setup_worst < 0 || $hold_worst < 0} {
    error [format "eco1: timing left open after %d rounds: setup %.1f ps, hold %.1f ps" $eco_rounds $setup_worst $hold_worst]
  }
  write_stage_report $stage_dir/report.txt "Functional ECO of ers, routed and extracted"
  report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew cap fanout} -digits 1 > $stage_dir/paths.txt
  report_checks -path_delay min -scenes FF -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $stage_dir/paths.txt
}

# The last routed database is the stage's result
file copy -force $stage_dir/step6.odb $stage_dir/ers.odb
check_chains

# Step 8: what the stage changed against the start, fill left out
set instances [instance_states]
set added [lmap name [dict keys $instances] {expr {[dict exists $start_instances $name] ? [continue] : $name}}]
set removed [lmap name [dict keys $start_instances] {expr {[dict exists $instances $name] ? [continue] : $name}}]
set resized {}
set moved {}
dict for {name state} $instances {
  if {![dict exists $start_instances $name]} {
    continue
  }
  lassign [dict get $start_instances $name] master x y orient
  if {[lindex $state 0] ne $master} {
    lappend resized $name
  }
  if {[lrange $state 1 3] ne [list $x $y $orient]} {
    lappend moved $name
  }
}
set rerouted_old [lmap name [dict keys $final_wires] {expr {[dict exists $start_wires $name] && [dict get $start_wires $name] ne [dict get $final_wires $name] ? $name : [continue]}}]
set routed_new [lmap name [dict keys $final_wires] {expr {[dict exists $start_wires $name] ? [continue] : $name}}]
set unrouted [lmap name [dict keys $start_wires] {expr {[dict exists $final_wires $name] ? [continue] : $name}}]

set file [open $stage_dir/changes.txt w]
puts $file "Functional ECO of ers against the start database, fill left out"
puts $file ""
puts $file [format "%-28s %8d" "cells added" [llength $added]]
puts $file [format "%-28s %8d" "  of them registers" [dict size $new_registers]]
puts $file [format "%-28s %8d" "cells removed" [llength $removed]]
puts $file [format "%-28s %8d" "cells resized" [llength $resized]]
puts $file [format "%-28s %8d" "cells moved" [llength $moved]]
puts $file [format "%-28s %8d" "nets rerouted" [llength $rerouted_old]]
puts $file [format "%-28s %8d" "new nets routed" [llength $routed_new]]
puts $file [format "%-28s %8d" "nets gone" [llength $unrouted]]
puts $file [format "%-28s %8d" "fill cells removed" $fill_count]
foreach {title names} [list "Registers added" [dict keys $new_registers] "Cells removed" $removed \
    "Cells resized" $resized "Cells moved" $moved] {
  puts $file ""
  puts $file $title
  foreach name [lsort $names] {
    puts $file "  $name"
  }
}
close $file

# Names for the frozen comparison of sign-off: every start cell that is gone, and every
# register added, which the clock tree counts as a new sink
set removed_registers {}
set removed_gates {}
foreach name $removed {
  if {[string match {SDF*} [lindex [dict get $start_instances $name] 0]]} {
    lappend removed_registers $name
  } else {
    lappend removed_gates $name
  }
}
set file [open $stage_dir/frozen_except.toml w]
puts $file "# Generated by make $eco_settings-layout (flow/eco1.tcl): the start cells that the functional ECO"
puts $file "# removes and the registers that it adds, each group with its reason. Copy it to"
puts $file "# signoff/ers_${eco_settings}_frozen.toml whenever the patch changes."
puts $file "\[frozen\]"
puts $file "except = \["
foreach {reason names} [list \
    "registers that the patch removes, so they leave the placement and the clock tree" $removed_registers \
    "registers that the patch adds, new sinks on the nearest leaf of their clock tree" [dict keys $new_registers] \
    "gates left without a load once their endpoints took the patched cones, removed as dead" $removed_gates] {
  puts $file "  # [string toupper [string index $reason 0]][string range $reason 1 end]"
  foreach name [lsort $names] {
    puts $file "  \"[string map {\\ {}} $name]\","
  }
}
puts $file "\]"
close $file
puts "eco1: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
  [llength $moved] moved; [llength $rerouted_old] nets rerouted and [llength $routed_new] new nets routed"
puts "eco1: written to $stage_dir"
