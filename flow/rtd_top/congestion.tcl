# rtd_top global route of the placed design, and the use of the spine's vertical tracks at each
# horizontal cut
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bus_plan.tcl]
source [file join [file dirname [info script]] cuts.tcl]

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
write_cut_report $out/cut.txt
set worst_cut [lindex [spine_cuts] 1]
write_congestion_map $out/worst_cut.ppm [expr {$worst_cut - 60.0}] [expr {$worst_cut + 20.0}]
write_congestion_map $out/south.ppm 0 300
