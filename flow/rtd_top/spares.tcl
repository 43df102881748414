# rtd_top: spare cell clusters added to the final top
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/checks.tcl
source $flow_root/lib/spares.tcl

# The final database is read and left as it is; the stage writes its own.
read_top_corners
read_db $::env(SPARES_START)
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7
read_top_constraints
set block [ord::get_db_block]
set reports $build/edit
file mkdir $reports

# The top's standard cells stand in the north band, the south band and the spine; the slices'
# area has no rows. The lattice pitch is the slice's: a cluster spreads over about 2 um.
set spare_pitch 26.0
set spare_bound 30.0

set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental

set spares [spare_add_clusters $block $spare_pitch $spare_bound]
check_placement -verbose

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

global_connect
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
for {set call 2} {$call <= 3 && [route_violations $reports/drc.rpt]} {incr call} {
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}
puts "spares: [route_violations $reports/drc.rpt] violations after detailed routing"

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies 1
spare_check_ties $block
spare_report $block $spare_bound $reports/spares.txt
lassign [spare_utilization $block] own all
puts [format "spares: utilization %.2f%% with the spares (%.2f%% without)" $all $own]
save_stage $reports $design
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $reports/$design.logic.v

# our own extraction, for a first look ahead of sign-off's
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
read_top_constraints
puts [format "spares: edited, own extraction, setup worst slack %.1f ps, hold worst slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_port_clocks "spares: edited"
report_checks -path_delay max -group_path_count 10 -digits 1 -corner slow > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/hold_fast.txt
puts "spares: done"
