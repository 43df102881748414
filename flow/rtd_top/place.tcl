# rtd_top placement: bus layers, scan chains, repeaters and the checks that CI holds it to
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] bus_plan.tcl]
source $flow_root/lib/checks.tcl

read_top_views
read_db $build/floorplan/$design.odb
read_constraints_strictly $::env(SDC_FUNC)
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7

# outline as the floorplan left it
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

set bus_spacing [apply_bus_plan [file join [file dirname [info script]] bus_plan.csv]]

# The chains are stitched by the flops' final places, before any buffer joins the tied scan
# outputs. A chain ordered on an earlier placement would leave long hops that repair then cuts
# with a buffer each.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.6
set chain_band [expr {20 * $row_height}]
set core_flops [chain_order [scan_flops core_clk] $chain_band]
set ahb_flops [chain_order [scan_flops hclk] $chain_band]
set spine_chains 8
set first_chain [expr {2 * $slice_rows * 2}]
set ends [stitch_chains $core_flops $first_chain $spine_chains]
lappend ends {*}[stitch_chains $ahb_flops [expr {$first_chain + $spine_chains}] 1]
place_chain_pins $ends

# Buffers from synthesis were laid out for no places at all, so they go, and the bus plan's
# repeaters are built on the final places. Repair buffers within 10 um of a fence may join it.
set fence_reach 10.0
remove_buffers

# Every port that switches gets a buffer of its own, and scan_en, which the constraints hold
# constant, gets a tree like any other net. Under its case analysis the timer sees no slew on
# it, and repair left 151 scan enables at 0.37 ns, so the tree is repaired without it.
buffer_ports
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -case_ports
read_sdc $::env(SDC_FUNC)
repeat_bus_plan $bus_spacing
lay_bus_lanes [file join [file dirname [info script]] bus_plan.csv]

# The way from a band's register into its lane is longer than the straight line that the
# repeaters were spaced on, so the buses are repeated once more and the new repeaters laid too.
repeat_bus_plan $bus_spacing
lay_bus_lanes [file join [file dirname [info script]] bus_plan.csv]
adopt_repeaters $fence_reach
detailed_placement

# Setup repair on the placed wires. The spine has room, so a point of period is worth ten of area.
# The repair may move cells, and the buses' repeaters then go back into their lanes. The later
# stages repair without moving cells.
estimate_parasitics -placement
set_opt_config -area_per_period 10
repair_timing -setup
lay_bus_lanes [file join [file dirname [info script]] bus_plan.csv]
adopt_repeaters $fence_reach
detailed_placement
estimate_parasitics -placement

check_constrained
check_macros {MY R0}
check_supplies 1
check_placement

# cell area in each fence against the fence
report_design_area
foreach region [$block getRegions] {
  set area 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set box [lindex [$region getBoundaries] 0]
  set fence [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
  puts [format "placed: %s %.0f um2 of cells in %.0f um2, %.1f%%" [$region getName] $area $fence [expr {100 * $area / $fence}]]
}

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
save_stage $build/place $design
