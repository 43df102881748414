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

# Macros must lie inside the core on the manufacturing grid, fixed, apart from each other and
# in one of the planned orientations.
proc check_macros {orientations} {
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
    if {[$inst getOrient] ni $orientations} {
      puts "check: macro $name stands in [$inst getOrient]"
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

# Utilization as the plan counts it: cells with taps and buffers, and macros, over the core.
proc check_utilization {least most} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set percent [expr {100 * $area / ([$core dx] * double([$core dy]))}]
  if {$percent < $least || $percent > $most} {
    error [format "check: utilization %.1f%% outside %s to %s%%" $percent $least $most]
  }
  puts [format "check: utilization %.1f%%" $percent]
}

# Every signal pin on one edge of the die and on one layer.
proc check_pins {edge layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set faults 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set on_edge [dict get [list \
          west [expr {[$box xMin] == [$die xMin]}] \
          east [expr {[$box xMax] == [$die xMax]}] \
          south [expr {[$box yMin] == [$die yMin]}] \
          north [expr {[$box yMax] == [$die yMax]}]] $edge]
        if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
          puts "check: pin [$term getName] is not on the $edge edge on $layer"
          incr faults
        }
      }
    }
  }
  if {$faults} {
    error "check: $faults pins off the $edge edge or $layer"
  }
  puts "check: every pin on the $edge edge on $layer"
}

# No row within the keep-out of a macro, and no supply or routing layer above the top layer.
proc check_keepouts {halo top_layer} {
  set block [ord::get_db_block]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$area xMax]
          && [$area yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$area yMax]} {
        puts "check: row [$row getName] inside the keep-out of [$inst getName]"
        incr faults
      }
    }
  }

  set top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  if {[$block getMaxRoutingLayer] > $top} {
    puts "check: signal routing reaches above $top_layer"
    incr faults
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[[$wire getTechLayer] getRoutingLevel] > $top} {
          puts "check: supply [$net getName] has a wire on [[$wire getTechLayer] getName]"
          incr faults
          break
        }
      }
    }
  }
  if {$faults} {
    error "check: $faults keep-out or layer faults"
  }
  puts "check: keep-outs clear, nothing above $top_layer"
}

# Scan flops, and the chain's end port, that a net reaches through buffers and inverters,
# which repair adds.
proc chain_successors {net end} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$end in [$net getBTerms]} {
      lappend found $end
    }
  }
  return $found
}

# Each chain runs from its scan input through scan flops to its scan output, its hops between
# flops average at most mean_hop um, and together the chains hold every flop once, but for the
# reset synchronizers.
proc check_scan_chains {scan_in scan_out chains mean_hop} {
  set block [ord::get_db_block]
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^S?DF} $master] && ![string match DFFASRHQN* $master]} {
      incr flops
    }
  }
  set seen {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [$block findBTerm "${scan_out}\[$chain\]"]
    set net [[$block findBTerm "${scan_in}\[$chain\]"] getNet]
    set length 0
    set wire 0
    set previous ""
    while {1} {
      set next [chain_successors $net $end]
      if {[llength $next] != 1} {
        error "check: chain $chain branches or stops after $length flops"
      }
      if {$next eq $end} break
      if {[string match *dbBTerm* $next]} {
        error "check: chain $chain reaches port [$next getName]"
      }
      if {[dict exists $seen [$next getName]]} {
        error "check: [$next getName] is twice in the scan chains"
      }
      dict set seen [$next getName] $chain
      incr length
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$next getLocation] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $next
      set net [[$next findITerm QN] getNet]
    }
    set wire [expr {double($wire) / [$block getDbUnitsPerMicron]}]
    puts [format "check: chain %d holds %d flops over %.0f um" $chain $length $wire]
    if {$length > 1 && $wire / ($length - 1) > $mean_hop} {
      error [format "check: chain %d hops %.1f um a flop on average, over %.1f um" $chain [expr {$wire / ($length - 1)}] $mean_hop]
    }
  }
  if {[dict size $seen] != $flops} {
    error "check: the chains hold [dict size $seen] of $flops flops"
  }
}
