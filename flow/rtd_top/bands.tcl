# Band fences. The north band holds the port registers, credits, pacing, aging timers, link-state
# mask, register block and AHB slave. The south band holds each slice's record FIFO and rec_data
# register in its own fence above that slice's pins, so that no FIFO spreads among the others.
# Each fence takes its registers, the logic that feeds them and the logic behind its output ports,
# up to other registers and the ports.

proc named_cells {patterns {slice ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {$slice ne "" && !([regexp $::slice_index_pattern $name -> index] && $index == $slice)} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc fence_cells {seeds ports} {
  set block [ord::get_db_block]
  set members {}
  set front {}
  foreach inst $seeds {
    dict set members [$inst getName] $inst
    lappend front $inst
  }
  foreach port $ports {
    set driver [net_driver [[$block findBTerm $port] getNet]]
    if {$driver ne "NULL" && ![is_register $driver] && ![dict exists $members [$driver getName]]} {
      dict set members [$driver getName] $driver
      lappend front $driver
    }
  }
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || [is_register $driver] || [[$driver getMaster] isBlock]} continue
        if {[dict exists $members [$driver getName]] || [$driver getGroup] ne "NULL"} continue
        dict set members [$driver getName] $driver
        lappend next $driver
      }
    }
    set front $next
  }
  return [dict values $members]
}

set north_ports [lmap port [get_ports $north_band_ports] { get_full_name $port }]
create_fence north_band [list 0 [expr {$die_height - $north_band_height}] $die_width $die_height] \
  [fence_cells [named_cells $north_band_registers] $north_ports]

foreach slice $south_order segment {0 1 2 3 4 5 6 7} {
  set ports [list "rec_valid\[$slice\]" {*}[bit_names rec_data [expr {$slice * $lane_width}] $lane_width]]
  set x1 [expr {$segment * $segment_width}]
  create_fence "south_band_$slice" [list $x1 0 [expr {$x1 + $segment_width}] $south_band_height] \
    [fence_cells [named_cells $south_band_registers $slice] $ports]
}
