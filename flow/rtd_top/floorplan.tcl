# rtd_top floorplan: outline, slices, rows, taps, scan flops, power grid, pins and station fences
source [file join [file dirname [info script]] setup.tcl]

read_top_views
read_verilog $::env(NETLIST)
link_design $design
set_top_wires

# outline from the slice abstract
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

set die_width [expr {ceil((2 * $slice_width + $spine_width) / $site_width) * $site_width}]
set array_height [expr {$slice_rows * $slice_height + ($slice_rows - 1) * $channel_height}]
set die_height [expr {$south_band_height + $array_height + $north_band_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_height / $die_width}]]

# Slices: 0 to 3 down the west column, mirrored so that their pins face the spine, and 4 to 7
# down the east column, flush with the east edge.
set east_x [expr {$die_width - $slice_width}]
set slice_y {}
foreach inst [slice_instances] index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % $slice_rows}]
  set y [expr {$south_band_height + ($slice_rows - 1 - $row) * ($slice_height + $channel_height)}]
  if {$index < $slice_rows} {
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
  lappend slice_y $y
  puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] [expr {$index < $slice_rows ? 0 : $east_x}] $y [$inst getOrient]]
}
set spine_west $slice_width
set spine_east $east_x

# The plain channels between the rows of slices may be 10 um wide at most.
foreach upper [lrange $slice_y 0 end-1] lower [lrange $slice_y 1 end] {
  if {$upper eq "" || $lower eq "" || $upper < $lower} continue
  set channel [expr {$upper - $lower - $slice_height}]
  if {$channel > 10.0} {
    error [format "floorplan: a channel of %.2f um between rows of slices, over 10 um" $channel]
  }
}
puts [format "floorplan: channels of %.2f um between the rows of slices" $channel_height]

# Rows stay in the bands and the spine only: the halo takes them out of the channels and
# away from the slice edges, and taps go every 25 um in both wells.
set slice_halo_x 1.08
set slice_halo_y [expr {$channel_height}]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo_x \
  -halo_width_y $slice_halo_y

# Scan flops. The reset synchronizers' flops have an asynchronous clear, which no ASAP7 scan
# flop has, so they stay plain and out of the chains; any other flop left over is an error.
if {[catch {swap_scan_flops scan_en} message]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
      error $message
    }
  }
}

# The swap makes the flops anew, so the constraints, which name some of them, are read after it.
read_sdc $::env(SDC_FUNC)

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# pins
source [file join [file dirname [info script]] pins.tcl]

# station and band fences
source [file join [file dirname [info script]] stations.tcl]
source [file join [file dirname [info script]] bands.tcl]

report_design_area
save_stage $build/floorplan $design
