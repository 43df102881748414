# rtd_slice ECO: repairs on the routed database, timed with sign-off's parasitics
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/checks.tcl

# The final database is the routed one that sign-off extracted, with its fill.
read_kit_corners
read_db $build/final/$design.odb
remove_fillers
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_kit_wires
set_routing_layers -signal M2-M5 -clock M2-M5
set_wire_rc -clock -layer M5

# sign-off's extraction, one file a corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set reports $build/eco
file mkdir $reports
proc report_slack {when} {
  puts [format "eco: %s setup worst slack %.1f ps, total %.1f ps, hold worst slack %.1f ps, %d slew, %d capacitance and %d fanout violations" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
report_slack "before"
report_checks -path_delay max -group_path_count 10 -digits 1 -scenes slow > $reports/setup_before.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes fast > $reports/hold_before.txt

# repairs
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 10 -hold_margin 5

# Only new and resized cells may move, so that the wires of the rest stay where they are.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $resized resized"

# The router goes on from the wires left, and is called again while violations remain.
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
for {set call 2} {$call <= 3 && [route_violations $reports/drc.rpt]} {incr call} {
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
}
puts "eco: [route_violations $reports/drc.rpt] violations after detailed routing"
global_connect
check_supplies 1
save_stage $reports $design

# The edits are timed again on this session's own extraction, since sign-off's covers the old wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_slack "after"
report_checks -path_delay max -group_path_count 10 -digits 1 -scenes slow > $reports/setup_after.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes fast > $reports/hold_after.txt
