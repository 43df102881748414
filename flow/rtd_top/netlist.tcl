# Netlist queries shared by the top's stages

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)x} [[$inst getMaster] getName]
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets and cells from a pin back through repeaters to the cell that drives it.
proc trace_back {iterm} {
  set nets {}
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    lappend cells $driver
    if {![is_repeater $driver]} break
    set net [[signal_pin $driver input] getNet]
  }
  return [list $nets $cells]
}

# Nets and cells from a pin forward through repeaters to the cells that it loads, other than the
# cell named in skip.
proc trace_forward {iterm {skip ""}} {
  set nets {}
  set cells {}
  set front [list [$iterm getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      lappend nets $net
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        set load [$other getInst]
        if {[[$load getMaster] getName] eq $skip} continue
        lappend cells $load
        if {[is_repeater $load]} {
          lappend next [[signal_pin $load output] getNet]
        }
      }
    }
    set front $next
  }
  return [list $nets $cells]
}

# The slice's signal pins whose names, without the bit, are in bases.
proc slice_pins {slice bases} {
  set found {}
  foreach iterm [$slice getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set base [lindex [split [[$iterm getMTerm] getName] {[}] 0]
    if {$base in $bases} {
      lappend found $iterm
    }
  }
  return $found
}

# Registers among cells
proc registers_of {cells} {
  set found {}
  foreach cell $cells {
    if {[is_register $cell]} {
      lappend found $cell
    }
  }
  return $found
}

# Buffers that repairs add join no fence, so the trees in front of a band's registers gather at
# its edge. A buffer within reach of a fence whose loads all stand in that fence joins it. One
# further away is a repeater of a long hop and keeps its place.
proc adopt_repeaters {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set margin [expr {round($reach * $dbu)}]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![is_repeater $inst]} continue
      set output [signal_pin $inst output]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} continue
      set groups {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend groups [[$iterm getInst] getGroup]
        }
      }
      set groups [lsort -unique $groups]
      set group [lindex $groups 0]
      if {[llength $groups] != 1 || $group eq "NULL"} continue
      set box [lindex [[$group getRegion] getBoundaries] 0]
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin || $y < [$box yMin] - $margin || $y > [$box yMax] + $margin} continue
      $group addInst $inst
      incr adopted
      set changed 1
    }
  }
  puts "placed: $adopted buffers joined the fence of their loads"
}
