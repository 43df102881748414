# rtd_slice: hold repair of the slice with spares, with sign-off's parasitics
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/checks.tcl
source $flow_root/lib/spares.tcl

read_kit_corners
read_db $build/edit/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_kit_wires
set_routing_layers -signal M2-M5 -clock M2-M5
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $build/final
file mkdir $reports

read_spef -corner slow $::env(SPARES_SPEF_SLOW)
read_spef -corner fast $::env(SPARES_SPEF_FAST)
puts [format "spares: edited, sign-off's parasitics, setup worst slack %.1f ps, hold worst slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 10 -digits 1 -scenes slow > $reports/setup_before.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes fast > $reports/hold_before.txt

# The floor keeps 1 ps of hold at FF; the spares are held so that no repair reaches them.
set spares [get_cells spare_*]
set_dont_touch $spares
set pads [spare_pad_hold $block 1.0 BUFx2_ASAP7_75t_R 40.0 M5 $reports]
unset_dont_touch $spares
check_placement -verbose
check_supplies 1
spare_check_ties $block
save_stage $reports $design
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $reports/$design.v

# our own extraction, for the targets' flat timing and a look ahead of sign-off
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/$design.spef
read_spef $reports/$design.spef
report_checks -path_delay max -group_path_count 10 -digits 1 -scenes slow > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes fast > $reports/hold_fast.txt
report_clock_skew -digits 1 > $reports/skew.txt
puts [format "spares: final, own extraction, setup worst slack %.1f ps, hold worst slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "spares: done"
