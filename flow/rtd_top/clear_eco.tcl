# rtd_top release 1.1: counter clear and REVISION, edited into the routed top of release 1.0
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/checks.tcl

read_top_corners
read_db $::env(ECO_START)
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7
read_top_constraints
set block [ord::get_db_block]
set reports $build/edit
file mkdir $reports

proc report_slack {when} {
  puts [format "eco: %s setup worst slack %.1f ps, total %.1f ps, hold worst slack %.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# the released cells, their masters and places
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
remove_fillers

global_route -start_incremental

# edit helpers
set touched {}
set added {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# The flops keep only QN, so a register's output net carries its inverse.
proc register_inverse {name} {
  set inst [find_inst $name]
  if {[[$inst getMaster] findMTerm QN] eq "NULL" || [[$inst getMaster] findMTerm Q] ne "NULL"} {
    error "eco: $name is not a flop with QN alone"
  }
  return [pin_net $inst QN]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  touch $net
  return $net
}

# A new cell goes at the mean place of the cells on its nets, and the placer then legalizes it.
# Its name is that of its output net with a prefix, since a netlist may not use a name twice.
proc new_cell {master name inputs output} {
  set name eco_$name
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $name of $master"
  }
  set xs {}
  set ys {}
  foreach {pin net} [concat $inputs [list [lindex $output 0] [lindex $output 1]]] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $net
    touch $net
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} continue
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    error "eco: $name has no placed neighbour"
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# an input port as its buffer's output
proc port_signal {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
    error "eco: port $name does not drive one buffer"
  }
  return [[signal_pin [[lindex $loads 0] getInst] output] getNet]
}

# clear decode
# Each counter's clear is the served write to its index (32 + counter). The access register
# holds the write flag at bit 38 and the index at bits 37 to 32.
set serving_n [register_inverse {u_regs.serving$_DFF_P_}]
set write_n [register_inverse {u_regs.u_access.value[38]$_DFF_P_}]
for {set bit 0} {$bit < 6} {incr bit} {
  set index_n($bit) [register_inverse "u_regs.u_access.value\[[expr {32 + $bit}]\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 5} {incr bit} {
  set index($bit) [new_net clear_index_$bit]
  new_cell INVx1_ASAP7_75t_R clear_index_$bit [list A $index_n($bit)] [list Y $index($bit)]
}
set counter_write [new_net clear_write]
new_cell NOR3x1_ASAP7_75t_R clear_write [list A $serving_n B $write_n C $index_n(5)] [list Y $counter_write]

foreach low {0 1 2 3} {
  set bit0 [expr {$low & 1 ? $index_n(0) : $index(0)}]
  set bit1 [expr {$low & 2 ? $index_n(1) : $index(1)}]
  set low_select($low) [new_net clear_low_$low]
  new_cell NOR2x1_ASAP7_75t_R clear_low_$low [list A $bit0 B $bit1] [list Y $low_select($low)]
}
foreach high {0 1 2 3 4 5 6 7} {
  set literals {}
  foreach bit {2 3 4} {
    lappend literals [expr {$high & (1 << ($bit - 2)) ? $index($bit) : $index_n($bit)}]
  }
  set high_select($high) [new_net clear_high_$high]
  new_cell AND4x1_ASAP7_75t_R clear_high_$high [list A $counter_write B [lindex $literals 0] C [lindex $literals 1] \
    D [lindex $literals 2]] [list Y $high_select($high)]
}

# reset nets of the register block, with their sense: 1 where the net is high out of reset
set reset_sense {}
set front [list [register_inverse {u_regs_reset.stage[2]$_DFF_P_}] 0]
while {[llength $front]} {
  set next {}
  foreach {net sense} $front {
    dict set reset_sense [$net getName] $sense
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend next [[signal_pin $load output] getNet] $sense
      } elseif {[regexp {^INV} $master]} {
        lappend next [[signal_pin $load output] getNet] [expr {1 - $sense}]
      }
    }
  }
  set front $next
}

# The pins of a counter's next-value cone that read the reset. The cone runs back from the D
# pins through logic and stops at registers and at the reset nets.
proc reset_pins {counter} {
  set pins {}
  set seen {}
  set front {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend front [[find_inst "u_regs.g_counter\[$counter\].u_counter.count\[$bit\]\$_DFF_P_"] findITerm D]
  }
  while {[llength $front]} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {[dict exists $::reset_sense [$net getName]]} {
        lappend pins $iterm [dict get $::reset_sense [$net getName]]
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || [is_register $driver] || [dict exists $seen [$driver getName]]} continue
      dict set seen [$driver getName] 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $pins
}

# The enable driver of a counter's clock gate: the first cell back from the gate that is not a
# buffer. Its net, through buffers, must reach only this counter's gate and the copies that the
# tree split from it.
proc enable_net {counter} {
  set gate [find_inst "u_regs.g_counter\[$counter\].u_counter.u_gate.u_icg"]
  lassign [trace_back [$gate findITerm ENA]] nets cells
  set driver [lindex $cells end]
  if {$driver eq "" || [is_repeater $driver]} {
    error "eco: no enable driver for counter $counter"
  }
  set net [lindex $nets end]
  lassign [trace_forward [signal_pin $driver output]] reached loads
  foreach load $loads {
    if {[is_repeater $load]} continue
    set name [string map {\\ ""} [$load getName]]
    if {![regexp [format {g_counter(\[|_+)%d(\]|_)} $counter] $name] || ![string match *u_icg $name]} {
      error "eco: enable of counter $counter also reaches $name"
    }
  }
  return $net
}

# counters
set rewired 0
for {set counter 0} {$counter < 32} {incr counter} {
  set clear [new_net clear_$counter]
  set clear_n [new_net clear_n_$counter]
  set high $high_select([expr {$counter >> 2}])
  set low $low_select([expr {$counter & 3}])
  new_cell AND2x2_ASAP7_75t_R clear_$counter [list A $high B $low] [list Y $clear]
  new_cell NAND2x1_ASAP7_75t_R clear_n_$counter [list A $high B $low] [list Y $clear_n]

  # The gate opens on the clear too: the old enable (event or reset) and the clear go through an
  # OR into the net that fed the gate and its copies.
  set enable [enable_net $counter]
  set opened [new_net clear_enable_$counter]
  foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal]} {
      move_pin $iterm $opened
    }
  }
  new_cell OR2x2_ASAP7_75t_R clear_enable_$counter [list A $enable B $clear] [list Y $opened]

  # Every reset pin of the next-value cone takes the reset together with the clear, so the
  # next value is 0 on a clear. Synthesis reads the reset high out of reset on some pins and
  # inverted on others.
  set pins [reset_pins $counter]
  if {[llength $pins] < 64} {
    error "eco: counter $counter has [expr {[llength $pins] / 2}] reset pins in its next-value cone"
  }
  set reset(1) ""
  set reset(0) ""
  foreach {iterm sense} $pins {
    if {$reset($sense) eq ""} {
      set reset($sense) [$iterm getNet]
    }
  }
  if {$reset(1) ne ""} {
    set keep(1) [new_net clear_keep_$counter]
    new_cell AND2x2_ASAP7_75t_R clear_keep_$counter [list A $reset(1) B $clear_n] [list Y $keep(1)]
  }
  if {$reset(0) ne ""} {
    set keep(0) [new_net clear_keep_n_$counter]
    new_cell OR2x2_ASAP7_75t_R clear_keep_n_$counter [list A $reset(0) B $clear] [list Y $keep(0)]
  }
  foreach {iterm sense} $pins {
    move_pin $iterm $keep($sense)
  }
  incr rewired [expr {[llength $pins] / 2}]

  # Bit 0 takes the event on the clear's edge. Out of reset the old enable is the event.
  set live [new_net clear_live_$counter]
  if {$reset(1) ne ""} {
    new_cell AND2x2_ASAP7_75t_R clear_live_$counter [list A $reset(1) B $clear] [list Y $live]
  } else {
    new_cell NOR2x1_ASAP7_75t_R clear_live_$counter [list A $reset(0) B $clear_n] [list Y $live]
  }
  set flop [find_inst "u_regs.g_counter\[$counter\].u_counter.count\[0\]\$_DFF_P_"]
  set next_zero [pin_net $flop D]
  set next_counted [new_net clear_next_$counter]
  move_pin [$flop findITerm D] $next_counted
  new_cell AO21x1_ASAP7_75t_R clear_next_$counter [list A1 $live A2 $enable B $next_zero] [list Y $next_counted]
}
puts "eco: $rewired reset pins of the counters rewired"

# REVISION on the read multiplexer: index 2 reads 0x101. The old value at index 2 is 0.
set revision_core [new_net revision_select]
set revision_a [new_net revision_select_a]
set revision_b [new_net revision_select_b]
new_cell AND3x1_ASAP7_75t_R revision_select_a [list A $index_n(0) B $index_n(2) C $index_n(3)] [list Y $revision_a]
new_cell AND3x1_ASAP7_75t_R revision_select_b [list A $index_n(4) B $index_n(5) C $index(1)] [list Y $revision_b]
new_cell AND2x2_ASAP7_75t_R revision_select [list A $revision_a B $revision_b] [list Y $revision_core]
foreach bit {0 8} {
  set flop [find_inst "u_regs.u_read.value\[$bit\]\$_DFF_P_"]
  set old [pin_net $flop D]
  set new [new_net revision_read_$bit]
  move_pin [$flop findITerm D] $new
  new_cell OR2x2_ASAP7_75t_R revision_read_$bit [list A $old B $revision_core] [list Y $new]
}

# slave decode
# A counter write (index 32 and up) and a read of REVISION (index 2) are no longer refused when
# the size and range are right. The refused flag is bit 7 of the address phase register.
foreach name {haddr[0] haddr[1] haddr[2] haddr[3] haddr[4] haddr[5] haddr[6] haddr[7] haddr[8] haddr[9] haddr[10] haddr[11] \
  hsize[0] hsize[1] hsize[2] hwrite} {
  set port($name) [port_signal $name]
}
set address_ok [list [new_net access_range_high] [new_net access_range_low] [new_net access_size]]
new_cell NOR3x1_ASAP7_75t_R access_range_high [list A $port(haddr\[11\]) B $port(haddr\[10\]) C $port(haddr\[9\])] \
  [list Y [lindex $address_ok 0]]
new_cell NOR3x1_ASAP7_75t_R access_range_low [list A $port(haddr\[8\]) B $port(haddr\[1\]) C $port(haddr\[0\])] \
  [list Y [lindex $address_ok 1]]
new_cell NOR2x1_ASAP7_75t_R access_size [list A $port(hsize\[2\]) B $port(hsize\[0\])] [list Y [lindex $address_ok 2]]
set word_ok [new_net access_word]
new_cell AND4x1_ASAP7_75t_R access_word [list A [lindex $address_ok 0] B [lindex $address_ok 1] C [lindex $address_ok 2] \
  D $port(hsize\[1\])] [list Y $word_ok]

set counter_write [new_net access_counter_write]
new_cell AND3x1_ASAP7_75t_R access_counter_write [list A $word_ok B $port(hwrite) C $port(haddr\[7\])] [list Y $counter_write]
set read_n [new_net access_read_n]
new_cell INVx1_ASAP7_75t_R access_read_n [list A $port(hwrite)] [list Y $read_n]
set revision_high [new_net access_revision_high]
set revision_low [new_net access_revision_low]
new_cell NOR3x1_ASAP7_75t_R access_revision_high [list A $port(haddr\[7\]) B $port(haddr\[6\]) C $port(haddr\[5\])] \
  [list Y $revision_high]
new_cell NOR2x1_ASAP7_75t_R access_revision_low [list A $port(haddr\[4\]) B $port(haddr\[2\])] [list Y $revision_low]
set revision_read [new_net access_revision_read]
new_cell AND5x1_ASAP7_75t_R access_revision_read [list A $word_ok B $read_n C $revision_high D $revision_low \
  E $port(haddr\[3\])] [list Y $revision_read]
set accepted_n [new_net access_accepted_n]
new_cell NOR2x1_ASAP7_75t_R access_accepted_n [list A $counter_write B $revision_read] [list Y $accepted_n]

set phase [find_inst {u_ahb.u_phase.value[7]$_DFF_P_}]
set refused [pin_net $phase D]
set refused_now [new_net access_refused]
move_pin [$phase findITerm D] $refused_now
new_cell AND2x2_ASAP7_75t_R access_refused [list A $refused B $accepted_n] [list Y $refused_now]

puts "eco: [llength $added] cells added at the named points, [dict size $touched] nets touched"

# cells left without a load
set removed {}
set sweep [dict keys $touched]
while {[llength $sweep]} {
  set next {}
  foreach name [lsort -unique $sweep] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_register $driver] || [[$driver getMaster] isBlock]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [[$iterm getNet] getName]
        touch [$iterm getNet]
      }
    }
    lappend removed [$driver getName]
    dict unset touched $name
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set sweep $next
}
puts "eco: [llength $removed] cells removed, left without a load: [join $removed { }]"

# Repairs and placement reach only the new cells and the nets that the edits touched.
set held_apart {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && ![$inst isDoNotTouch]} {
    set_dont_touch [sta::db_inst_to_sta $inst]
    lappend held_apart $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    set_dont_touch [sta::db_net_to_sta $net]
    lappend held_apart $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin 20 -hold_margin 10

# The database keeps no dont_touch of ours, so that the repair stage may pad released paths.
foreach object $held_apart {
  $object setDoNotTouch 0
}

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# figures of the change against the released database
set added_now 0
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    incr added_now
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
    }
    continue
  }
  if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {[dict get $start_places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
puts "eco: $added_now cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
if {[llength $resized] || [llength $moved]} {
  error "eco: released cells changed: resized [join $resized { }], moved [join $moved { }]"
}

# The wires of every touched net are rebuilt, the rest stay as routed.
set rerouted 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
for {set call 2} {$call <= 3 && [route_violations $reports/drc.rpt]} {incr call} {
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}
puts "eco: [route_violations $reports/drc.rpt] violations after detailed routing"

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies 1
save_stage $reports $design
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $reports/$design.logic.v

# our own extraction, for a first look ahead of sign-off's
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
read_top_constraints
report_slack "edited"
report_port_clocks "eco: edited"
report_checks -path_delay max -group_path_count 10 -digits 1 -corner slow > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/hold_fast.txt
report_checks -path_delay max -through [get_nets {clear_* access_* revision_*}] -group_path_count 10 -digits 1 -corner slow > $reports/setup_new.txt
report_checks -path_delay min -through [get_nets {clear_* access_* revision_*}] -group_path_count 10 -digits 1 -corner fast > $reports/hold_new.txt
puts "eco: done"
