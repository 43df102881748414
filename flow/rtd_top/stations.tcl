# Station fences. Every slice input is driven by a station register and every slice output
# loads one, so the stations are found from the slice pins. Each slice gets an input station
# beside its cell, link-state, configuration and credit pins and an output station beside its
# record pins, and the repeaters between station and pin stand in the fence with it.

proc create_fence {name box cells} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign $box x1 y1 x2 y2
  set x1 [expr {ceil($x1 / $::site_width) * $::site_width}]
  set x2 [expr {floor($x2 / $::site_width) * $::site_width}]
  set y1 [expr {floor($y1 / $::row_height) * $::row_height}]
  set y2 [expr {ceil($y2 / $::row_height) * $::row_height}]

  set region [odb::dbRegion_create $block $name]
  if {$region eq "NULL"} {
    error "floorplan: fence $name exists already"
  }
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set cells [lsort -unique $cells]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "floorplan: fence %s (%.2f %.2f %.2f %.2f) holds %d cells" $name $x1 $y1 $x2 $y2 [llength $cells]]
}

set output_station_pins {out_valid out_data out_credit}
set input_station_pins {in_valid in_data link_usable threshold aging_tick core_rst_n in_credit in_pause in_entry}
set dbu [[ord::get_db_block] getDefUnits]

foreach slice [slice_instances] index {0 1 2 3 4 5 6 7} {
  set west [expr {$index < $slice_rows}]
  set x1 [expr {$west ? $spine_west + $slice_halo_x : $spine_east - $station_depth}]
  set x2 [expr {$west ? $spine_west + $station_depth : $spine_east - $slice_halo_x}]

  foreach side {input output} pins [list $input_station_pins $output_station_pins] {
    set members {}
    set ys {}
    foreach iterm [slice_pins $slice $pins] {
      if {[$iterm isInputSignal]} {
        set cells [lindex [trace_back $iterm] 1]
      } else {
        set cells [lindex [trace_forward $iterm $slice_master] 1]
      }
      if {![llength [registers_of $cells]]} {
        error "slice pin [$slice getName]/[[$iterm getMTerm] getName] meets no station register"
      }
      lappend members {*}$cells
      lassign [$iterm getAvgXY] found x y
      lappend ys [expr {double($y) / $dbu}]
    }
    set box [$slice getBBox]
    set y1 [expr {max(double([$box yMin]) / $dbu, [tcl::mathfunc::min {*}$ys] - $station_margin)}]
    set y2 [expr {min(double([$box yMax]) / $dbu, [tcl::mathfunc::max {*}$ys] + $station_margin)}]
    create_fence "station_${side}_$index" [list $x1 $y1 $x2 $y2] $members
  }
}
