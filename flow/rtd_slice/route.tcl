# rtd_slice routing on M2 to M5
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/checks.tcl

read_kit_corners
read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_kit_wires
set_kit_dont_use
set_routing_layers -signal M2-M5 -clock M2-M5
set_wire_rc -clock -layer M5

# The gaps between SRAM rows are the only horizontal ways through the slice, so the bank
# channel and the gaps are judged here first.
set reports $build/route
file mkdir $reports
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global setup worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

repair_timing -setup -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: repaired setup worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts "route: repaired hold worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
save_stage $build/groute $design

# A call that ends with violations left is followed by another, which goes on from its wires.
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
for {set call 2} {$call <= 3 && [route_violations $reports/drc.rpt]} {incr call} {
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
}
puts "route: [route_violations $reports/drc.rpt] violations after detailed routing"
check_placement -verbose
check_supplies 1
report_design_area
save_stage $build/route $design
