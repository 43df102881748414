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

# Port registers face the stations' registers across the hop, whose clocks are balanced to the
# mean of the slice's port registers. The builder balances gated and free branches coarsely, and
# it hung one port register on a branch of its own, 64 ps after the others at SS in flat timing.
# A port register more than port_spread from the mean therefore moves to the clock net of the
# nearest port register within port_near of the mean, if both nets come from clock buffers and
# the two registers stand within port_reach of each other.
set port_spread 12.0
set port_near 5.0
set port_reach 40.0
proc port_registers {} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] {^(core_clk|scan_)}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_name $port}] {^scan_}]
  set registers {}
  foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      lappend registers [get_name $cell]
    }
  }
  return [lsort -unique $registers]
}
proc clock_arrival {register} {
  get_property [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $register]] -filter "name == CLK"] arrival_max_rise
}
proc buffered_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? $net : "NULL"}]
    }
  }
  return NULL
}
proc port_spread_report {registers} {
  set arrivals [lmap register $registers {clock_arrival $register}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set far 0.0
  foreach arrival $arrivals {
    set far [expr {max($far, abs($arrival - $mean))}]
  }
  return [list $mean $far]
}
set port_regs [port_registers]
if {![llength $port_regs]} {
  error "cts: no port registers found"
}
lassign [port_spread_report $port_regs] mean far
puts [format "cts: %d port registers, mean clock %.1f ps, farthest %.1f ps from it" [llength $port_regs] $mean $far]
set near {}
foreach register $port_regs {
  set inst [$block findInst $register]
  if {abs([clock_arrival $register] - $mean) <= $port_near && [buffered_clock $inst] ne "NULL"} {
    lappend near $inst
  }
}
set moved 0
foreach register $port_regs {
  set arrival [clock_arrival $register]
  if {abs($arrival - $mean) <= $port_spread} continue
  set inst [$block findInst $register]
  if {[buffered_clock $inst] eq "NULL"} {
    puts [format "cts: port register %s at %.1f ps stays, its clock is gated" $register $arrival]
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach other $near {
    lassign [$other getLocation] ox oy
    set distance [expr {double(abs($ox - $x) + abs($oy - $y)) / $dbu}]
    if {$distance <= $port_reach && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $other $distance]
    }
  }
  if {$best eq ""} {
    puts [format "cts: port register %s at %.1f ps stays, no leaf near the mean within %.0f um" $register $arrival $port_reach]
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [buffered_clock [lindex $best 0]]
  $iterm disconnect
  $iterm connect $net
  puts [format "cts: port register %s moves from %.1f ps to %s (%.1f um)" $register $arrival [$net getName] [lindex $best 1]]
  incr moved
}
estimate_parasitics -placement
lassign [port_spread_report $port_regs] mean far
puts [format "cts: %d port registers moved, mean clock %.1f ps, farthest %.1f ps from it" $moved $mean $far]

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
