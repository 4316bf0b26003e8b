# Scan insertion

set scan_flop SDFHx1_ASAP7_75t_R
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# Replace every plain rising-edge flop by the scan flop. Flops with an asynchronous reset
# (the reset synchronizers) have no scan twin and stay as they are.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_flop]
  set enable [$block findNet scan_en]
  if {$enable eq "NULL"} {
    error "scan swap: no scan_en net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} {
      continue
    }

    # Note the nets of the plain flop
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    # Build the scan flop in its place, shift enable on scan_en
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable

    # Loop the flop onto itself until the chains are stitched, so no scan input floats
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${name}_scan"]
      [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $output
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan swap: $swapped flops now $::scan_flop"
  return $swapped
}

# Order cells along a boustrophedon of horizontal bands, so neighbours in the list sit close.
proc order_by_location {insts band} {
  set keyed {}
  foreach inst $insts {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Place a new cell where another one stands
proc place_beside {inst near} {
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
}

# Stitch the scan flops into chains by location. Domains follow each other in the given
# order, so only a chain that crosses from one domain into the next mixes clocks, and it
# gets a lockup latch there. No chain ends on the first stage of a synchronizer.
proc stitch_scan_chains {chain_count domains band_um first_stage_pattern} {
  set block [ord::get_db_block]
  set band [expr {int($band_um * [$block getDbUnitsPerMicron])}]
  set latch_master [[ord::get_db] findMaster $::lockup_latch]
  set buffer_master [[ord::get_db] findMaster $::scan_out_buffer]

  # Sort the scan flops by clock domain
  set domain_of {}
  foreach clock $domains {
    foreach cell [all_registers -clock $clock -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
        dict set domain_of $inst $clock
      }
    }
  }
  set flops {}
  foreach clock $domains {
    set members {}
    dict for {inst domain} $domain_of {
      if {$domain eq $clock} {
        lappend members $inst
      }
    }
    puts "scan stitch: [llength $members] flops on $clock"
    lappend flops {*}[order_by_location $members $band]
  }

  # Flops that no clock reaches would fall out of every chain
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
      error "scan stitch: [$inst getName] has no clock of [join $domains {, }]"
    }
  }

  # Cut the ordered list into chains of equal length, one flop apart at most
  set total [llength $flops]
  set lengths {}
  set start 0
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end

    # Swap a synchronizer's first stage at the end with the nearest flop before it
    set last [expr {[llength $members] - 1}]
    set other $last
    while {$other > 0 && [string match $first_stage_pattern [[lindex $members $other] getName]]} {
      incr other -1
    }
    if {$other != $last} {
      set end_flop [lindex $members $last]
      lset members $last [lindex $members $other]
      lset members $other $end_flop
    }
    lappend chains $members
  }

  # Wire each chain from scan_in to scan_out
  set latches 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set previous_domain ""
    set previous_clock ""
    foreach flop $members {
      set domain [dict get $domain_of $flop]

      # Hold the shifted bit for half a cycle where the clock changes
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $previous_clock
        set previous [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $previous
        place_beside $latch $flop
        incr latches
      }

      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      set previous_domain $domain
      set previous_clock [[$flop findITerm CLK] getNet]
    }

    # Drive scan_out from the last flop through a buffer of its own
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        odb::dbInst_destroy $driver
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    place_beside $buffer [lindex $members end]
    lappend lengths [llength $members]
  }

  # Remove tie cells that lost every load
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }

  puts "scan stitch: $chain_count chains of [join $lengths { }] flops, $latches lockup latches"
  return [list $lengths $latches]
}
