# rtd_slice final database: fill, checks, extracted timing and the hand-off files
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/checks.tcl

read_kit_corners
read_db $build/$::env(FINAL_FROM)/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_kit_wires

# fill every row
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies 1

# The database and DEF are written ahead of extraction, which drops the router's patches.
set reports $build/final
save_stage $reports $design
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $reports/$design.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/$design.spef
read_spef $reports/$design.spef

# reports
report_checks -path_delay max -group_path_count 10 -digits 1 -scenes slow > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes slow > $reports/hold.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes fast > $reports/hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_clock_skew -digits 1 > $reports/skew.txt
report_design_area

puts "final: setup worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts "final: hold worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
