# rtd_top global route of the placed design, and the use of the spine's vertical tracks at each
# horizontal cut: above the first row's stations, in each channel, and above the south band
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bus_plan.tcl]

read_top_views
read_db $build/place/$design.odb
read_sdc $::env(SDC_FUNC)
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7
apply_bus_plan [file join [file dirname [info script]] bus_plan.csv]

set out $build/congestion
file mkdir $out
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $out/overflow.rpt

# outline and spine from the placed slices
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set spine_west 0
set spine_east [expr {double([[$block getDieArea] xMax]) / $dbu}]
set row_tops {}
foreach slice [slice_instances] index {0 1 2 3 4 5 6 7} {
  set box [$slice getBBox]
  if {$index < $slice_rows} {
    set spine_west [expr {max($spine_west, double([$box xMax]) / $dbu)}]
    lappend row_tops [expr {double([$box yMax]) / $dbu}]
  } else {
    set spine_east [expr {min($spine_east, double([$box xMin]) / $dbu)}]
  }
}

set cuts [list above_row_0 [expr {$die_height - $north_band_height - 2.0}]]
for {set row 1} {$row < $slice_rows} {incr row} {
  lappend cuts "above_row_$row" [expr {[lindex $row_tops $row] + $channel_height / 2}]
}
lappend cuts above_south_band [expr {$south_band_height + 2.0}]

# Tracks of a vertical layer in the spine, less those that a supply strap covers at height y.
proc free_tracks {layer y x1 x2} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set pitch [$tech_layer getPitch]
  set at [expr {round($y * $dbu)}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} continue
        if {[$box yMin] > $at || [$box yMax] < $at} continue
        lappend straps [list [expr {[$box xMin] - $pitch / 2}] [expr {[$box xMax] + $pitch / 2}]]
      }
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

# Nets whose routes on a vertical layer cross height y inside the spine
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

set report [open $out/cut.txt w]
puts $report [format "spine %.2f to %.2f um, %.2f um wide" $spine_west $spine_east [expr {$spine_east - $spine_west}]]
puts $report [format "%-18s %-6s %6s %8s %8s %8s" cut layer nets tracks "use %" "use/0.5"]
foreach {cut y} $cuts {
  foreach layer {M3 M5 M7} {
    set nets [crossing_nets $layer $y $spine_west $spine_east]
    set tracks [free_tracks $layer $y $spine_west $spine_east]
    puts $report [format "%-18s %-6s %6d %8d %8.1f %8.1f" "$cut ([format %.1f $y])" $layer $nets $tracks \
      [expr {100.0 * $nets / $tracks}] [expr {200.0 * $nets / $tracks}]]
  }
}
close $report
