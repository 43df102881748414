# rtd_slice placement: repair, legal placement and timing at SS before the clock tree
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/checks.tcl

read_kit_views
read_db $build/global/$design.odb
read_sdc $::env(SDC_FUNC)
set_kit_wires
set_kit_dont_use
set_routing_layers -signal M2-M5 -clock M2-M5

# An input that meets logic rather than a port register gets a buffer at its pin, because
# sign-off wants a buffer between every switching port and its logic. The clock is left to the
# tree and scan_en, which is constant in each mode, to repair. An output that a register drives
# directly, as the last flop of a scan chain does, gets a buffer in the same way. The buffers are
# kept from the repairs, whose buffer removal would otherwise take them out again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] ne "SIGNAL" || $name in {core_clk scan_en}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set unbuffered 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$term getIoType] eq "INPUT" && ![$iterm isOutputSignal] && ![regexp {^(S?DFF|SDFH|BUF)} $master]} {
      set unbuffered 1
    }
    if {[$term getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp {^(BUF|INV)} $master]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} continue
  lassign [[$term getBBox] ll] x y
  lappend port_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer -net_name port_buffer]
  puts "placed: $name buffered at its pin"
}
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}

# repair and legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
check_supplies 1

# reports
set reports $build/place
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/paths.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/endpoints.txt

# The SRAM read path: from the macros' read data to the bank registers.
set read_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] -filter "direction == output"]
report_checks -path_delay max -from $read_pins -digits 1 > $reports/sram_read.txt
report_checks -path_delay max -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] -filter "direction == input"] \
  -digits 1 > $reports/sram_write.txt

puts "placed: worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts "placed: total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

# Utilization as the plan counts it: standard cells with taps and buffers, and the SRAMs, over the core.
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "placed: %d cells, standard cells %.0f um2, SRAMs %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "placed: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of cells" \
  [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}]]

save_stage $build/place $design
