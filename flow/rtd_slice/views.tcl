# rtd_slice views for the top: the abstract and the timing model of one corner
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views

# One corner a session, since with several loaded every model takes the slow clock-to-output.
read_kit_views $corner
read_db $build/$stage/$design.odb

# The constraints come without their driving cells, which the model would otherwise count
# into every arc from the clock pin.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_kit_wires

if {$stage ne "cts"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib from $stage"

# The top routes over the slice on M6 and M7 only, so every layer that the slice uses is
# closed over its whole area, but for the pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: $views/$design.lef from $stage"
}
