# rtd_slice global placement, scan chains and the checks that CI holds it to
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/checks.tcl

read_kit_views
read_db $build/floorplan/$design.odb
read_constraints_strictly $::env(SDC_FUNC)
set_kit_wires
set_kit_dont_use
set_routing_layers -signal M2-M5 -clock M2-M5

# The SRAMs take three quarters of the placed area, and the logic is packed towards their
# pins and the ports rather than spread over the free rows.
global_placement -timing_driven -density 0.6

# scan chains by the final places
stitch_scan_chains scan_in scan_out 2 [expr {20 * $row_height}]

estimate_parasitics -placement
check_constrained
check_macros {MY R0}
check_supplies 0
check_utilization 50 56
check_pins west M4
check_keepouts $sram_halo M5
# A chain stitched by rows keeps its hops near the flops' own spacing (2.3 um here), and one
# that zigzags across the slice averages 6 um and more.
check_scan_chains scan_in scan_out 2 4.0

report_design_area
report_worst_slack -max
report_tns
save_stage $build/global $design
