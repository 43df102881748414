# rtd_slice clock tree: registers balanced, SRAM clocks tapped ahead of their bank registers
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/checks.tcl

read_kit_corners
read_db $build/place/$design.odb
read_sdc $::env(SDC_FUNC)
set_kit_wires
set_kit_dont_use
set_routing_layers -signal M2-M5 -clock M2-M5

# The tree is routed high, so its wires are priced on M5 rather than the platform's mean.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the net while the tree is built, so that the builder balances the
# registers alone and puts no SRAM on a tree of its own.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $inst
  $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  -max_skew 30

# Each SRAM clock then joins the net in front of its bank's clock gate. The gate and the leaf
# buffers behind it put the bank register about 40 ps later, which meets the SRAM's input hold
# by skew and lends that time to the read path.
foreach inst $sram_clocks {
  regsub {u_sram\.u_macro$} [$inst getName] {u_bank_gate.u_icg} gate_name
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no clock gate $gate_name for [$inst getName]"
  }
  [$inst findITerm clk] connect [[$gate findITerm CLK] getNet]
}

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Where a gate sits high in the tree the SRAM would run far ahead, and the paths into it would
# lose that time, so a buffer at the SRAM's clock pin, of the size that comes nearest, takes the
# lead back towards 40 ps.
proc sram_lead {inst} {
  set bank [get_pins -of_objects [get_cells [regsub {u_sram\.u_macro$} [$inst getName] {bank_word[0]*}]] -filter "name == CLK"]
  expr {[get_property $bank arrival_max_rise] - [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}
}

# The outermost rows hang on rails fed from one side only, and a large clock buffer there read
# 1.3% of VSS drop at sign-off, so the buffer stays four rows inside the core.
set dbu [$block getDbUnitsPerMicron]
foreach inst $sram_clocks {
  if {[sram_lead $inst] <= 60} continue
  lassign [[[$inst findITerm clk] getBBox] ll] x y
  set y [expr {min(max(double($y) / $dbu, 4 * $row_height), $core_height - 4 * $row_height)}]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {double($x) / $dbu}] $y] \
    -buffer_name sram_clock_delay -net_name sram_clock_delay]
  set best ""
  foreach cell {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} {
    replace_cell $buffer $cell
    estimate_parasitics -placement
    set miss [expr {abs([sram_lead $inst] - 40)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $cell $miss]
    }
  }
  replace_cell $buffer [lindex $best 0]
}
estimate_parasitics -placement

# Hold is repaired at SS and FF alike, with a margin for the extracted wires.
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement -verbose
check_supplies 1

# reports
set reports $build/cts
file mkdir $reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/skew.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes slow > $reports/hold.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes fast > $reports/hold_fast.txt
set sram_cells [get_cells -hierarchical -filter "ref_name == $sram"]
report_checks -path_delay max -from [get_pins -of_objects $sram_cells -filter "direction == output"] -digits 1 > $reports/sram_read.txt
report_checks -path_delay min_max -to [get_pins -of_objects $sram_cells -filter "direction == input"] -digits 1 > $reports/sram_write.txt
foreach inst $sram_clocks {
  puts [format "cts: %s clocked %.1f ps ahead of its bank register" [$inst getName] [sram_lead $inst]]
}
puts "cts: setup worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts "cts: hold worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

save_stage $build/cts $design
