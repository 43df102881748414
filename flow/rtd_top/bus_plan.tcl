# The bus plan (bus_plan.csv): each spine bus of each slice, the stations on its way, its layer
# pair and its repeater spacing. The flow finds a bus's long hop from the slice pins: from the
# station register that meets each pin, through repeaters, to the register at the far end.

proc read_bus_plan {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set columns [split [lindex $lines 0] ,]
  set plan {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != [llength $columns]} {
      error "bus plan: cannot read '$line'"
    }
    set row {}
    foreach column $columns field $fields {
      dict set row $column $field
    }
    lappend plan $row
  }
  return $plan
}

# Nets of a bus's long hop, between its station registers and the far registers.
proc bus_nets {slice pins} {
  set nets {}
  foreach iterm [slice_pins $slice $pins] {
    if {[$iterm isInputSignal]} {
      set stations [registers_of [lindex [trace_back $iterm] 1]]
    } else {
      set stations [registers_of [lindex [trace_forward $iterm $::slice_master] 1]]
    }
    foreach station $stations {
      if {[$iterm isInputSignal]} {
        lappend nets {*}[lindex [trace_back [$station findITerm D]] 0]
      } else {
        lappend nets {*}[lindex [trace_forward [signal_pin $station output]] 0]
      }
    }
  }
  return [lsort -unique $nets]
}

proc net_names {nets} {
  lmap net $nets { $net getName }
}

# Layer pairs for every bus, and the repeater spacing of each pair: the widest spacing first,
# then the closer one with the buses already done held as they are.
proc apply_bus_plan {file} {
  set slices [slice_instances]
  set by_spacing {}
  foreach row [read_bus_plan $file] {
    set slice [lindex $slices [dict get $row slice]]
    set nets [bus_nets $slice [dict get $row slice_pins]]
    if {![llength $nets]} {
      error "bus plan: [dict get $row bus] of slice [dict get $row slice] has no nets"
    }
    set_net_routing -layers [dict get $row layers] [get_nets [net_names $nets]]
    dict lappend by_spacing [dict get $row repeater_um] $row
    puts "bus plan: [dict get $row bus] of slice [dict get $row slice] on [dict get $row layers], [llength $nets] nets"
  }
  return $by_spacing
}

proc repeat_bus_plan {by_spacing} {
  # The two smallest buffers lose about twice the time per micron on these hops, so the
  # repeaters are BUFx4 and up.
  set weak {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
  set_dont_use $weak

  set slices [slice_instances]
  set held {}
  foreach spacing [lsort -real -decreasing [dict keys $by_spacing]] {
    if {[llength $held]} {
      set_dont_touch [get_nets $held]
    }
    repair_design -max_wire_length [expr {$::spacing_aim * $spacing}]
    foreach row [dict get $by_spacing $spacing] {
      set slice [lindex $slices [dict get $row slice]]
      lappend held {*}[net_names [bus_nets $slice [dict get $row slice_pins]]]
    }
  }
  if {[llength $held]} {
    unset_dont_touch [get_nets $held]
  }
  unset_dont_use $weak
}

# Repeaters of a bus's long hop, in the order of the slice pins
proc hop_repeaters {slice pins} {
  set chains {}
  foreach iterm [slice_pins $slice $pins] {
    set cells {}
    if {[$iterm isInputSignal]} {
      foreach station [registers_of [lindex [trace_back $iterm] 1]] {
        lappend cells {*}[lindex [trace_back [$station findITerm D]] 1]
      }
    } else {
      foreach station [registers_of [lindex [trace_forward $iterm $::slice_master] 1]] {
        lappend cells {*}[lindex [trace_forward [signal_pin $station output]] 1]
      }
    }
    set repeaters {}
    foreach cell $cells {
      if {[is_repeater $cell]} {
        lappend repeaters $cell
      }
    }
    lappend chains $repeaters
  }
  return $chains
}

# Each slice's buses run in a lane of their own across the spine, the west column's in the west
# half and the east column's in the east half, in the order of their pins on the north edge. A
# slice's input buses end at its row and its record bus starts there, so the two share the lane.
# Each bit keeps its own column of the lane, so the wires spread over the lane's tracks rather
# than follow the stations along the spine's edges. The bits of a bus also stand a row apart for
# every lane's width of them, or the legal placement finds no room in the lane and moves them
# out to the stations' rows. A repeater that repair put into a band's or a station's fence
# leaves it, or the legal placement would take it back there.
proc lay_bus_lanes {file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set slices [slice_instances]
  set west [expr {double([[[lindex $slices 0] getBBox] xMax]) / $dbu + $::lane_margin}]
  set east [expr {double([[[lindex $slices $::slice_rows] getBBox] xMin]) / $dbu - $::lane_margin}]
  set lanes [expr {2 * $::slice_rows}]
  set lane_width [expr {($east - $west) / $lanes}]
  set columns [expr {int($lane_width / $::lane_column)}]
  set lane_order {0 1 2 3 7 6 5 4}

  # Repeaters in the bands stay where repair put them, on the way to the lane.
  set die_height [[$block getDieArea] yMax]
  set low [expr {round($::south_band_height * $dbu)}]
  set high [expr {$die_height - round($::north_band_height * $dbu)}]

  set buses {}
  foreach row [read_bus_plan $file] {
    dict lappend buses [dict get $row slice] [dict get $row slice_pins]
  }
  set moved 0
  set lane 0
  foreach slice_index $lane_order {
    set slice [lindex $slices $slice_index]
    set left [expr {$west + $lane * $lane_width}]
    set bit 0
    foreach pins [dict get $buses $slice_index] {
      foreach chain [hop_repeaters $slice $pins] {
        set x [expr {$left + ($bit % $columns + 0.5) * $lane_width / $columns}]
        set rise [expr {round($bit / $columns * $::row_height * $dbu)}]
        foreach repeater $chain {
          set y [lindex [$repeater getLocation] 1]
          if {$y < $low || $y > $high} continue
          set group [$repeater getGroup]
          if {$group ne "NULL"} {
            $group removeInst $repeater
          }
          $repeater setLocation [expr {round($x * $dbu)}] [expr {$y + $rise}]
          incr moved
        }
        incr bit
      }
    }
    incr lane
  }
  puts "bus plan: $moved repeaters laid in $lanes lanes of [format %.2f $lane_width] um"
}

# Repeaters of the long hops that repair made weaker than BUFx4 take that size again. A buffer
# that drives less than min_wire of wire is a hold pad, not a repeater, and keeps its size.
proc strengthen_bus_repeaters {file min_wire} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set slices [slice_instances]
  set strengthened 0
  foreach row [read_bus_plan $file] {
    foreach chain [hop_repeaters [lindex $slices [dict get $row slice]] [dict get $row slice_pins]] {
      foreach repeater $chain {
        set master [[$repeater getMaster] getName]
        if {![regexp {^BUFx[23]_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
        set output [[signal_pin $repeater output] getNet]
        set box [$output getTermBBox]
        if {[$box dx] + [$box dy] < $min_wire * $dbu} continue
        replace_cell [get_cells [$repeater getName]] BUFx4_ASAP7_75t_$vt
        incr strengthened
      }
    }
  }
  puts "bus plan: $strengthened repeaters made BUFx4 again"
}

# Routed length of a net, vias left out, in microns
proc routed_length {net} {
  set wire [$net getWire]
  set length 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    incr length [expr {max([$shape getDX], [$shape getDY])}]
  }
  expr {double($length) / [[ord::get_db_block] getDefUnits]}
}

# Setup repair can take out a repeater next to a station, and the lanes move the rest, which
# left a few hop wires 112 to 128 um long on buses planned at 100. A hop net that runs longer
# than its bus's spacing gets a repeater halfway between its driver and its loads, and the two
# halves are looked at again. Before routing, a net's length is its pins' span against the aimed
# spacing. Once routed, it is its wire against the spacing itself, since detours in the spine
# made some wires 60% longer than their span, and a split net loses its wire for the router to
# lay again. Scan inputs stay on the first half, since they are not part of the bus.
proc split_long_bus_hops {file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set slices [slice_instances]
  set added 0
  foreach row [read_bus_plan $file] {
    set spacing [dict get $row repeater_um]
    set cell BUFx4_ASAP7_75t_R
    set queue [bus_nets [lindex $slices [dict get $row slice]] [dict get $row slice_pins]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      lassign [[signal_pin $driver output] getAvgXY] found x_from y_from
      set loads {}
      set load_iterms {}
      set x_sum 0.0
      set y_sum 0.0
      set span 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend load_iterms $iterm
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        set span [expr {max($span, (abs($x - $x_from) + abs($y - $y_from)) / double($dbu))}]
      }
      if {![llength $loads]} continue
      set routed [expr {[$net getWire] ne "NULL"}]
      if {$routed ? [routed_length $net] <= $spacing : $span <= $::spacing_aim * $spacing} continue
      if {$routed} {
        odb::dbWire_destroy [$net getWire]
      }
      set x [expr {($x_from + $x_sum / [llength $loads]) / 2.0 / $dbu}]
      set y [expr {($y_from + $y_sum / [llength $loads]) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $x $y] \
        -buffer_name bus_repeater -net_name bus_repeater
      set output [[lindex $load_iterms 0] getNet]
      lappend queue [[signal_pin [net_driver $output] input] getNet] $output
      incr added
    }
  }
  puts "bus plan: $added repeaters added on hops over their spacing"
}
