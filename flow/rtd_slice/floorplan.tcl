# rtd_slice floorplan: outline, SRAMs, taps, scan flops, power grid and pins
source [file join [file dirname [info script]] setup.tcl]

read_kit_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)

# outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMs: pair p stands in row p from the north. The even bank is mirrored so that its pins
# face east into the shared channel, and the odd one is flush with the east edge.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 6} {
  error "expected six $sram instances, found [llength $banks]"
}

set east_x [expr {$core_width - $sram_width}]
set west_x [expr {$east_x - $channel_width - $sram_width}]
foreach name $banks index {0 1 2 3 4 5} {
  set row [expr {$index / 2}]
  set y [expr {$core_height - $sram_height - $row * ($sram_height + $row_gap)}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
  }
  puts "floorplan: $name at ([format %.3f [expr {$index % 2 ? $east_x : $west_x}]], [format %.3f $y])"
}

# taps every 25 um in both wells, rows cut around the SRAMs
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# scan flops
swap_scan_flops scan_en

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# Pins on the spine-facing (west) edge on M4. Cells and link state come in north of the
# clock, which sits at mid-height, and records, credits back and scan leave south of it.
set north_pins {in_valid in_data* in_credit in_pause in_entry* link_usable* threshold* aging_tick core_rst_n}
set south_pins {scan_en scan_in* scan_out* out_credit out_valid out_data*}
set track_pitch 0.048
set track_offset 0.012
set middle_track [expr {round(($core_height / 2 - $track_offset) / $track_pitch)}]
set edge_tracks [expr {round(5.0 / $track_pitch)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_edge_pins {names first_track last_track} {
  set step [expr {double($last_track - $first_track) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set y [expr {$::track_offset + round($first_track + $index * $step) * $::track_pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.2 0.024} -force_to_die_boundary
    incr index
  }
}

set last_track [expr {round(($core_height - $track_offset) / $track_pitch) - $edge_tracks}]
place_edge_pins [lreverse [port_names $north_pins]] [expr {$middle_track + 20}] $last_track
place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {$track_offset + $middle_track * $track_pitch}]] \
  -pin_size {0.2 0.024} -force_to_die_boundary
place_edge_pins [lreverse [port_names $south_pins]] $edge_tracks [expr {$middle_track - 20}]

# every port placed
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no pin"
  }
}

report_design_area
save_stage $build/floorplan $design
