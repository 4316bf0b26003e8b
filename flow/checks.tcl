# Checks that stop the flow

# Every macro lies inside the core, on the manufacturing grid, and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n  [join $faults "\n  "]"
  }
  puts "check: [expr {[llength $boxes] / 5}] macros placed legally"
}

# Every supply pin of every instance is on its net, and each supply net is one grid.
# Cells meet the rails only once legalized, so the grid is judged without them.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "unconnected supply pins ([llength $open]): [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
  puts "check: every supply pin connected, VDD and VSS grids whole"
}

# No endpoint, clock pin or generated clock is left without a constraint
proc check_constraints {} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  puts "check: constraints reach every endpoint"
}
