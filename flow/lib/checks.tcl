# Checks that stop the flow, run at the end of global placement in CI

# Every warning while the constraints are read counts, since the usual one is a name that matches nothing.
proc read_constraints_strictly {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set faults [regexp -all -line {^\[(WARNING|ERROR) } $messages]
  if {$faults} {
    error "check: $faults messages while reading $sdc"
  }
}

proc check_constrained {} {
  with_output_to_variable findings {check_setup -verbose}
  if {[string trim $findings] ne ""} {
    puts $findings
    error "check: the constraints leave gaps (unconstrained endpoints, ports without delay or unclocked registers)"
  }
  puts "check: every endpoint constrained"
}

# Macros must lie inside the core on the manufacturing grid, fixed, and apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check: macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: macro $name lies outside the core"
      incr faults
    }
    if {$x % $grid || $y % $grid} {
      puts "check: macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "check: macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $box
  }

  if {$faults} {
    error "check: $faults macro faults"
  }
  puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin must be on a net, and every supply net one connected grid. Cells reach the
# rails only once they are legal, so before that the grid is checked alone.
proc check_supplies {legal} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr faults
      }
    }
  }
  if {$faults} {
    error "check: $faults supply pins unconnected"
  }

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {$legal} {
        check_power_grid -net [$net getName]
      } else {
        check_power_grid -net [$net getName] -floorplanning
      }
    }
  }
  puts "check: every supply pin connected, every grid whole"
}
