# rtd_top pins: cells and link state on the north edge, records on the south edge, and
# AHB-Lite, resets, scan and the clock on the west edge

proc bit_names {port first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

proc on_track {layer value} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Spreads pins evenly along x on the north or south edge, on M5 and M7 in turn.
proc place_row_pins {names y x_first x_last} {
  set step [expr {($x_last - $x_first) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    set x [on_track $layer [expr {$x_first + $index * $step}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list [pin_width $layer] 0.2] -force_to_die_boundary
    incr index
  }
}

# Stacks pins down the west edge from y_first, two tracks apart.
proc place_column_pins {names y_first {layer M4}} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  set y [on_track $layer $y_first]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list 0.2 [pin_width $layer]] -force_to_die_boundary
    set y [expr {$y - 2 * $pitch}]
  }
}

# Each slice owns an eighth of the north and south edges. The slices of the far rows take
# the segments next to the spine, since their buses have the longest way to go.
set segment_width [expr {$die_width / 8.0}]
set pin_margin 1.0
set north_order {0 1 2 3 7 6 5 4}
set south_order {3 2 1 0 4 5 6 7}
set lane_width 76
set links [expr {[llength [get_ports link_state*]] / 8}]

foreach slice $north_order segment {0 1 2 3 4 5 6 7} {
  set names [list "cell_valid\[$slice\]" "cell_ready\[$slice\]"]
  lappend names {*}[bit_names cell_data [expr {$slice * $lane_width}] $lane_width]
  lappend names {*}[bit_names link_state [expr {$slice * $links}] $links]
  set x_first [expr {$segment * $segment_width + $pin_margin}]
  place_row_pins $names $die_height $x_first [expr {$x_first + $segment_width - 2 * $pin_margin}]
}

foreach slice $south_order segment {0 1 2 3 4 5 6 7} {
  set names [list "rec_valid\[$slice\]" "rec_ready\[$slice\]"]
  lappend names {*}[bit_names rec_data [expr {$slice * $lane_width}] $lane_width]
  set x_first [expr {$segment * $segment_width + $pin_margin}]
  place_row_pins $names 0 $x_first [expr {$x_first + $segment_width - 2 * $pin_margin}]
}

# The AHB-Lite slave and the reset synchronizers sit at the west end of the north band.
set ahb_names {hclk hresetn core_rst_n hsel hready hwrite}
lappend ahb_names {*}[bit_names htrans 0 2] {*}[bit_names hsize 0 3] {*}[bit_names haddr 0 12]
lappend ahb_names {*}[bit_names hwdata 0 32] hreadyout hresp {*}[bit_names hrdata 0 32]
place_column_pins $ahb_names [expr {$die_height - 1.0}]

# Scan. A slice's chains enter on M6 at the height of its row and cross the west slice above
# its top layer. The spine's chains start in the south band, and their pins follow the chains'
# ends once the chains are stitched.
set slice_chains 2
foreach index {0 1 2 3 4 5 6 7} {
  set first [expr {$index * $slice_chains}]
  set names [list {*}[bit_names scan_in $first $slice_chains] {*}[bit_names scan_out $first $slice_chains]]
  set row_middle [expr {[lindex $slice_y $index] + $slice_height / 2}]
  place_column_pins $names [expr {$row_middle + ($index < $slice_rows ? 12.0 : -4.0)}] M6
}

set chains [llength [get_ports scan_in*]]
set spine_names {}
for {set chain [expr {2 * $slice_rows * $slice_chains}]} {$chain < $chains} {incr chain} {
  lappend spine_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_column_pins $spine_names [expr {$south_band_height - 1.0}]

# The clock and scan_en enter at mid-height, in the channel between the second and third
# slice rows, and the clock's trunk runs along that channel to the spine.
set middle_y [expr {$south_band_height + 2 * $slice_height + 1.5 * $channel_height}]
place_pin -pin_name core_clk -layer M4 -location [list 0 [on_track M4 $middle_y]] -pin_size [list 0.2 [pin_width M4]] -force_to_die_boundary
place_pin -pin_name scan_en -layer M6 -location [list 0 [on_track M6 [expr {$middle_y + 0.5}]]] -pin_size [list 0.2 [pin_width M6]] -force_to_die_boundary

# every port placed
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no pin"
  }
}
