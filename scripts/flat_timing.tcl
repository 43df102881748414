# Flat timing of rtd_top with its eight slices, from each level's sign-off netlist and parasitics
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out $::env(FLAT_TOP_OUT)
set slice_out $::env(FLAT_SLICE_OUT)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

foreach file [list $top_out/layout/final.v $slice_out/layout/final.v $top_out/parasitics/$corner.spef \
  $slice_out/parasitics/$corner.spef $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    error "flat: no $file"
  }
}

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# The slice is read as its netlist, so no timing view of it may be loaded.
read_verilog $slice_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design rtd_top
set slices [get_cells -filter "ref_name == rtd_slice" *]
if {[llength $slices] != 8} {
  error "flat: [llength $slices] slices linked, not 8"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    error "flat: [get_full_name $slice] is not linked to the slice's netlist"
  }
}

# parasitics of the top, then of each copy of the slice
read_spef $top_out/parasitics/$corner.spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_out/parasitics/$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Every net that reaches a load must have its wires from one of the files. Unread inputs
# (bit 75 of each beat, htrans[0]) and unused adder outputs drive nothing and have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "flat: cannot read the parasitic annotation report:\n$annotation"
}
set channel [open $reports/annotation.txt w]
puts $channel $annotation
close $channel
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "flat: no pin or port $name"
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
puts "flat: $unannotated of $listed drivers without parasitics reach a load"

report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.txt
report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 40 -format end -digits 1 > $reports/hold_ends.txt

# The paths that cross a slice's boundary, which neither level sees whole on its own
set boundary [get_pins -of_objects $slices -filter "direction != internal"]
report_checks -path_delay max -through $boundary -group_path_count 10 -digits 1 > $reports/boundary_setup.txt
report_checks -path_delay min -through $boundary -group_path_count 10 -digits 1 > $reports/boundary_hold.txt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set result [format "flat: %s %s setup worst %.1f ps total %.1f ps, hold worst %.1f ps total %.1f ps" \
  $mode $corner $setup $setup_total $hold $hold_total]
puts $result
set channel [open $reports/summary.txt w]
puts $channel $result
puts $channel "flat: $unannotated of $listed drivers without parasitics reach a load"
close $channel

# Setup is judged at the slow corner only, hold at both.
set missed {}
if {$corner eq "SS" && $setup < 0} {
  lappend missed setup
}
if {$hold < 0} {
  lappend missed hold
}
if {$unannotated} {
  lappend missed parasitics
}
if {[llength $missed]} {
  error "flat: $mode $corner fails [join $missed {, }]"
}
