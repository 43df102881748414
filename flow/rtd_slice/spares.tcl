# rtd_slice: spare cell clusters added to the final slice
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/checks.tcl
source $flow_root/lib/spares.tcl

# The final slice is read and left as it is; the stage writes its own database.
read_kit_corners
read_db $::env(SPARES_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_kit_wires
set_routing_layers -signal M2-M5 -clock M2-M5
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $build/edit
file mkdir $reports

# Lattice pitch: a cluster spreads over about 2 um once legal, so a pitch of 26 um keeps every
# served cell within the 30 um reach that the specification asks.
set spare_pitch 26.0
set spare_bound 30.0

set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
lassign [spare_utilization $block] own_before all_before
remove_fillers
global_route -start_incremental

set spares [spare_add_clusters $block $spare_pitch $spare_bound]
check_placement -verbose

# No released cell moved, resized or went.
set moved 0
set gone 0
foreach name [dict keys $start_masters] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
  } elseif {[[$inst getMaster] getName] ne [dict get $start_masters $name] || [$inst getLocation] ne [dict get $start_places $name]} {
    incr moved
  }
}
if {$moved || $gone} {
  error "spares: $moved released cells moved or resized, $gone removed"
}

# Only the tie nets are new; the router routes them and mends what their pins disturb.
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
for {set call 2} {$call <= 3 && [route_violations $reports/drc.rpt]} {incr call} {
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
}
puts "spares: [route_violations $reports/drc.rpt] violations after detailed routing"

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies 1
spare_check_ties $block
lassign [spare_report $block $spare_bound $reports/spares.txt] clusters count area
lassign [spare_utilization $block] own all
puts [format "spares: utilization %.2f%% with the spares (%.2f%% without), released %.2f%%" $all $own $all_before]
# The spares may move the slice's utilization by half a point at most, and it stays in the
# range that the targets check accepts for the specification's 53%.
if {$all - $all_before > 0.5 || $all < 50.0 || $all > 56.0} {
  error [format "spares: utilization %.2f%% against %.2f%% before the spares" $all $all_before]
}
save_stage $reports $design
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $reports/$design.v

# our own extraction, for a first look ahead of sign-off's
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
puts [format "spares: edited, own extraction, setup worst slack %.1f ps, hold worst slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 10 -digits 1 -scenes slow > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes fast > $reports/hold_fast.txt
puts "spares: done"
