# rtd_top routed check against the bus plan: stations, layer pair and repeater spacing of every bus
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bus_plan.tcl]

read_top_views
read_db $::env(BUS_CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set bands [dict create \
  "north band" [list [expr {$die_height - $north_band_height}] $die_height] \
  "south band" [list 0 $south_band_height]]

# A routed wire may run this much longer than the planned spacing, for the detours of routing.
set detour 1.1

# The least share of a bus's routed wire on its layer pair. The rest is the way into pins and
# the vias between the two layers' tracks.
set least_share 0.9

# height of a cell's middle, which stands clear of the band edges that rows share
proc y_of {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}
}

# slice index and kind of a station register, from its instance name
proc station_of {inst} {
  if {![regexp {^g_spine\\?\[(\d+)\\?\]\.(u_in_station|u_out_station)\.} [$inst getName] -> index kind]} {
    return {}
  }
  list $index $kind
}

# Legal placement may leave a cell a few rows past the edge of its band or station, which the
# check allows up to one band step.
proc in_band {inst band} {
  lassign [dict get $::bands $band] low high
  set y [y_of $inst]
  expr {$y >= $low - $::band_step && $y <= $high + $::band_step}
}

# Loads that a pin reaches through buffers and inverters, with the nets on the way. Scan inputs
# are left out, since a station's output also starts the next link of its chain.
proc loads_forward {iterm} {
  set nets {}
  set loads {}
  set front [list [$iterm getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      lappend nets $net
      foreach other [$net getITerms] {
        if {![$other isInputSignal] || [[$other getMTerm] getName] eq "SI"} continue
        set load [$other getInst]
        if {[[$load getMaster] isBlock]} {
          lappend loads $load
        } elseif {[is_repeater $load]} {
          lappend next [[signal_pin $load output] getNet]
        } else {
          lappend loads $load
        }
      }
    }
    set front $next
  }
  return [list $nets $loads]
}

# Routed length of a net on each layer, in microns
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "bus check: net [$net getName] is not routed"
  }
  set lengths {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
  }
  dict map {layer length} $lengths {
    expr {double($length) / $::dbu}
  }
}

# One bus of one slice: its station registers and far ends by the netlist, then its wires.
proc check_bus {row slice} {
  set index [dict get $row slice]
  set station_kind [expr {[dict get $row bus] eq "records" ? "u_out_station" : "u_in_station"}]
  set band [expr {[dict get $row bus] eq "records" ? "south band" : "north band"}]
  lassign [split [dict get $row layers] -] low_layer high_layer
  foreach layer [list $low_layer $high_layer] {
    if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
      error "bus check: no layer $layer in the plan's row for [dict get $row bus] of slice $index"
    }
  }
  set faults {}
  set hop_nets {}

  set pins [slice_pins $slice [dict get $row slice_pins]]
  if {![llength $pins]} {
    error "bus check: [dict get $row bus] of slice $index names no pin of [$slice getName]"
  }
  foreach pin $pins {
    set name "[$slice getName]/[[$pin getMTerm] getName]"
    if {[$pin isInputSignal]} {
      set station [lindex [lindex [trace_back $pin] 1] end]
      if {$station eq "" || ![is_register $station] || [station_of $station] ne [list $index $station_kind]} {
        lappend faults "$name is not driven by a register of its station"
        continue
      }
      lassign [trace_back [$station findITerm D]] nets cells
      set far [lindex $cells end]
      if {$far eq "" || ![in_band $far $band]} {
        lappend faults "station [$station getName] is not fed from the $band"
        continue
      }
    } else {
      lassign [loads_forward $pin] nets loads
      if {[llength $loads] != 1 || ![is_register [lindex $loads 0]] || [station_of [lindex $loads 0]] ne [list $index $station_kind]} {
        lappend faults "$name does not meet exactly one register of its station"
        continue
      }
      set station [lindex $loads 0]
      lassign [loads_forward [signal_pin $station output]] nets loads
      if {![llength $loads]} {
        lappend faults "station [$station getName] drives nothing"
        continue
      }
      foreach load $loads {
        if {![in_band $load $band]} {
          lappend faults "station [$station getName] reaches [$load getName] outside the $band"
          break
        }
      }
    }

    # The station stands beside its slice's pins.
    set box [$slice getBBox]
    set y [y_of $station]
    if {$y < double([$box yMin]) / $::dbu - $::band_step || $y > double([$box yMax]) / $::dbu + $::band_step} {
      lappend faults "station [$station getName] is not beside [$slice getName]"
    }
    lappend hop_nets {*}$nets
  }

  # wires of the long hop
  set on_pair 0.0
  set total 0.0
  set longest 0.0
  set longest_net ""
  foreach net [lsort -unique $hop_nets] {
    set net_length 0.0
    dict for {layer length} [layer_lengths $net] {
      set net_length [expr {$net_length + $length}]
      if {$layer eq $low_layer || $layer eq $high_layer} {
        set on_pair [expr {$on_pair + $length}]
      }
    }
    set total [expr {$total + $net_length}]
    if {$net_length > $longest} {
      set longest $net_length
      set longest_net [$net getName]
    }
  }
  set share [expr {$total > 0 ? $on_pair / $total : 0.0}]
  if {$share < $::least_share} {
    lappend faults [format "%.1f%% of its wire on %s" [expr {100 * $share}] [dict get $row layers]]
  }
  set spacing [dict get $row repeater_um]
  if {$longest > $::detour * $spacing} {
    lappend faults [format "net %s runs %.1f um between repeaters, over %s um" $longest_net $longest $spacing]
  }
  return [list [llength [lsort -unique $hop_nets]] $share $longest $faults]
}

set report [open $::env(BUS_CHECK_REPORT) w]
puts $report [format "%-8s %5s %-6s %6s %9s %11s  %s" bus slice layers nets "on pair" "longest um" result]
set failed 0
set rows [read_bus_plan $::env(BUS_PLAN)]
set slices [slice_instances]
foreach row $rows {
  set slice [lindex $slices [dict get $row slice]]
  if {$slice eq ""} {
    error "bus check: no slice [dict get $row slice]"
  }
  lassign [check_bus $row $slice] nets share longest faults
  set result [expr {[llength $faults] ? "FAIL: [join $faults {; }]" : "pass"}]
  if {[llength $faults]} {
    incr failed
  }
  puts $report [format "%-8s %5d %-6s %6d %8.1f%% %11.1f  %s" [dict get $row bus] [dict get $row slice] \
    [dict get $row layers] $nets [expr {100 * $share}] $longest $result]
}
close $report

puts "bus check: [expr {[llength $rows] - $failed}] of [llength $rows] buses match the plan"
if {$failed} {
  error "bus check: $failed buses differ from the plan, see $::env(BUS_CHECK_REPORT)"
}
