# Use of the spine's vertical tracks by the global route: at each horizontal cut, and as a map
# around the worst cut

proc spine_bounds {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set west 0
  set east [expr {double([[$block getDieArea] xMax]) / $dbu}]
  foreach slice [slice_instances] index {0 1 2 3 4 5 6 7} {
    set box [$slice getBBox]
    if {$index < $::slice_rows} {
      set west [expr {max($west, double([$box xMax]) / $dbu)}]
    } else {
      set east [expr {min($east, double([$box xMin]) / $dbu)}]
    }
  }
  list $west $east
}

# Heights of the cuts: above the first row's stations, in each channel, and above the south band
proc spine_cuts {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set row_tops {}
  foreach slice [lrange [slice_instances] 0 [expr {$::slice_rows - 1}]] {
    lappend row_tops [expr {double([[$slice getBBox] yMax]) / $dbu}]
  }
  set cuts [list above_row_0 [expr {$die_height - $::north_band_height - 2.0}]]
  for {set row 1} {$row < $::slice_rows} {incr row} {
    lappend cuts "above_row_$row" [expr {[lindex $row_tops $row] + $::channel_height / 2}]
  }
  lappend cuts above_south_band [expr {$::south_band_height + 2.0}]
}

# Spans of the supply straps on a layer, with half a pitch on each side, read once
proc strap_spans {layer} {
  if {[dict exists $::strap_cache $layer]} {
    return [dict get $::strap_cache $layer]
  }
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [$tech_layer getPitch]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} continue
        lappend spans [list [expr {[$box xMin] - $pitch / 2}] [expr {[$box xMax] + $pitch / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  dict set ::strap_cache $layer $spans
  return $spans
}
set strap_cache {}

# Tracks of a vertical layer between x1 and x2, less those that a supply strap covers at height y
proc free_tracks {layer y x1 x2} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set at [expr {round($y * $dbu)}]
  set straps {}
  foreach span [strap_spans $layer] {
    if {[lindex $span 2] <= $at && [lindex $span 3] >= $at} {
      lappend straps $span
    }
  }
  set free 0
  foreach x [$grid getGridX] {
    if {$x < $x1 * $dbu || $x > $x2 * $dbu} continue
    set covered 0
    foreach strap $straps {
      if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr free
    }
  }
  return $free
}

# Nets whose global routes on a vertical layer cross height y between x1 and x2
proc crossing_nets {layer y x1 x2} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set at [expr {round($y * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne $layer} continue
      set box [$guide getBox]
      if {[$box yMin] < $at && [$box yMax] > $at && [$box xMax] > $x1 * $dbu && [$box xMin] < $x2 * $dbu} {
        incr count
        break
      }
    }
  }
  return $count
}

proc write_cut_report {file} {
  lassign [spine_bounds] west east
  set report [open $file w]
  puts $report [format "spine %.2f to %.2f um, %.2f um wide" $west $east [expr {$east - $west}]]
  puts $report [format "%-24s %-6s %6s %8s %8s %8s" cut layer nets tracks "use %" "use/0.5"]
  foreach {cut y} [spine_cuts] {
    foreach layer {M3 M5 M7} {
      set nets [crossing_nets $layer $y $west $east]
      set tracks [free_tracks $layer $y $west $east]
      puts $report [format "%-24s %-6s %6d %8d %8.1f %8.1f" "$cut ([format %.1f $y])" $layer $nets $tracks \
        [expr {100.0 * $nets / $tracks}] [expr {200.0 * $nets / $tracks}]]
    }
  }
  close $report
}

# A map of the global route's use of M5 and M7 over the spine and its edges, from height y1 to
# y2, one pixel a gcell: the share of the free tracks that the guides take, side by side for the
# two layers, as a plain PPM picture. White is free, red is full and black is over.
proc write_congestion_map {file y1 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [spine_bounds] west east
  set x1 [expr {$west - 10.0}]
  set x2 [expr {$east + 10.0}]
  set grid [$block getGCellGrid]
  set columns {}
  foreach x [$grid getGridX] {
    if {$x >= $x1 * $dbu && $x < $x2 * $dbu} {
      lappend columns $x
    }
  }
  set rows {}
  foreach y [$grid getGridY] {
    if {$y >= $y1 * $dbu && $y < $y2 * $dbu} {
      lappend rows $y
    }
  }
  set step_x [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set step_y [expr {[lindex $rows 1] - [lindex $rows 0]}]

  set use {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni {M5 M7}} continue
      set box [$guide getBox]
      foreach column $columns {
        if {[$box xMin] >= $column + $step_x || [$box xMax] <= $column} continue
        foreach row $rows {
          if {[$box yMin] >= $row + $step_y || [$box yMax] <= $row} continue
          dict incr use "$layer,$column,$row"
        }
      }
    }
  }

  # The straps run the whole height of the map, so each column's tracks are counted once.
  set middle [expr {($y1 + $y2) / 2}]
  set column_tracks {}
  foreach layer {M5 M7} {
    foreach column $columns {
      dict set column_tracks "$layer,$column" [free_tracks $layer $middle [expr {double($column) / $dbu}] \
        [expr {double($column + $step_x) / $dbu - 0.001}]]
    }
  }

  set channel [open $file w]
  puts $channel "P3 [expr {2 * [llength $columns] + 2}] [llength $rows] 255"
  foreach row [lreverse $rows] {
    set pixels {}
    foreach layer {M5 M7} {
      foreach column $columns {
        set tracks [dict get $column_tracks "$layer,$column"]
        set count [expr {[dict exists $use "$layer,$column,$row"] ? [dict get $use "$layer,$column,$row"] : 0}]
        set share [expr {$tracks ? double($count) / $tracks : ($count ? 2.0 : 0.0)}]
        if {$share > 1.0} {
          lappend pixels "0 0 0"
        } else {
          set level [expr {round(255 * (1.0 - $share))}]
          lappend pixels "255 $level $level"
        }
      }
      lappend pixels "128 128 255" "128 128 255"
    }
    puts $channel [join [lrange $pixels 0 end-2] " "]
  }
  close $channel
}
