# rtd_top: hold repair of the top with spares, with sign-off's parasitics
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/checks.tcl
source $flow_root/lib/spares.tcl

read_top_corners
read_db $build/edit/$design.odb
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7
read_top_constraints
set block [ord::get_db_block]
set reports $build/final
file mkdir $reports

read_spef -corner slow $::env(SPARES_SPEF_SLOW)
read_spef -corner fast $::env(SPARES_SPEF_FAST)
puts [format "spares: edited, sign-off's parasitics, setup worst slack %.1f ps, hold worst slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_port_clocks "spares: edited, sign-off's parasitics"
report_checks -path_delay max -group_path_count 10 -digits 1 -corner slow > $reports/setup_before.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/hold_before.txt

# The floor keeps 1 ps of hold at FF; the spares are held so that no repair reaches them.
set spares [get_cells spare_*]
set_dont_touch $spares
set pads [spare_pad_hold $block 1.0 BUFx2_ASAP7_75t_R 40.0 M7 $reports]
unset_dont_touch $spares
check_placement -verbose
check_supplies 1
spare_check_ties $block
save_stage $reports $design
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $reports/$design.v
puts "spares: done"
