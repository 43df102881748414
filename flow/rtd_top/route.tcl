# rtd_top routing on M2 to M7, with the buses on their planned layer pairs
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bus_plan.tcl]
source [file join [file dirname [info script]] cuts.tcl]
source $flow_root/lib/checks.tcl

read_top_corners
read_db $build/cts/$design.odb
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5
apply_bus_plan [file join [file dirname [info script]] bus_plan.csv]
estimate_parasitics -placement
read_top_constraints

# Global route. The worst cut above the first row's stations is judged here, before any wire
# is drawn, and the route must end without overflow.
set reports $build/route
file mkdir $reports
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose
write_cut_report $reports/cut.txt

set block [ord::get_db_block]
set worst_cut [lindex [spine_cuts] 1]
write_congestion_map $reports/worst_cut.ppm [expr {$worst_cut - 60.0}] [expr {$worst_cut + 20.0}]

estimate_parasitics -global_routing
read_top_constraints
puts "route: global setup worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

unset_case_analysis [get_ports scan_en]
repair_design -case_ports
read_top_constraints
repair_timing -setup -hold -hold_margin 5 -skip_cell_moves
strengthen_bus_repeaters [file join [file dirname [info script]] bus_plan.csv] 20.0
lay_bus_lanes [file join [file dirname [info script]] bus_plan.csv]
split_long_bus_hops [file join [file dirname [info script]] bus_plan.csv]
apply_bus_plan [file join [file dirname [info script]] bus_plan.csv]
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: repaired setup worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts "route: repaired hold worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
save_stage $build/groute $design

proc violations_in {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# A call that ends with violations left is followed by another, which goes on from its wires.
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
for {set call 2} {$call <= 3 && [violations_in $reports/drc.rpt]} {incr call} {
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}
puts "route: [violations_in $reports/drc.rpt] violations after detailed routing"
check_placement -verbose
check_supplies 1
report_design_area
save_stage $build/route $design
