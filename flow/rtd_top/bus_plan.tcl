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
    repair_design -max_wire_length $spacing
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
