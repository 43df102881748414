# rtd_top timing ECO on the routed database, with extracted parasitics
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bus_plan.tcl]
source $flow_root/lib/checks.tcl

read_top_corners
read_db $build/route/$design.odb
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7
set bus_plan [file join [file dirname [info script]] bus_plan.csv]
apply_bus_plan $bus_plan

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
read_top_constraints
puts "eco: routed setup worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts "eco: routed hold worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Port register clocks
# On the routed top the link state registers at the middle of the north band came about 20 ps
# later than the placement estimate put them, behind the detours of the band's clock wires at the
# spine. They were the last port registers, 48.8 ps after the mean at sign-off against 47.05 ps.
# Each round takes every clock buffer or gate whose port registers all stand more than half the
# aim on one side of the mean, with one of them past the aim, and sizes it one step up if they
# are late or one step down if they are early, unless a cell above it is sized the same way. It
# then routes and extracts again. Sign-off found
# the spread about half again as wide as our extraction, so the aim is 20 ps.
set port_skew_aim 20.0
set port_delay_cell BUFx2_ASAP7_75t_R
set port_delay_step 15.0
set block [ord::get_db_block]
set clock_sizes {
  BUF {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

# the clock input of a buffer or gate of the tree
proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[llength [get_property $pin clocks]]} {
      return $pin
    }
  }
  return ""
}

proc clock_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

# the next size of a clock cell, one step up or down, or nothing at either end
proc next_clock_size {master step} {
  if {![regexp {^((BUF|ICG)x[^_]+)(_ASAP7_75t_\w+)$} $master -> size family library]} {
    return ""
  }
  set sizes [dict get $::clock_sizes $family]
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index + $step < 0 || $index + $step >= [llength $sizes]} {
    return ""
  }
  return "[lindex $sizes [expr {$index + $step}]]$library"
}

proc balance_port_clocks {} {
  set clocks [port_register_clocks]
  set arrivals [lmap {pin band} $clocks {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # the port registers below each buffer and gate of the trees, as their distance from the mean,
  # and the cells above each one
  set below {}
  set above {}
  foreach {pin band} $clocks arrival $arrivals {
    set cell [clock_driver $pin]
    set chain {}
    while {$cell ne "" && [regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
      if {![string match clock_* [get_full_name $cell]]} {
        dict lappend below [get_full_name $cell] [expr {$arrival - $mean}]
        lappend chain [get_full_name $cell]
      }
      set input ""
      foreach candidate [get_pins -of_objects $cell -filter "direction==input"] {
        if {[llength [get_property $candidate clocks]]} {
          set input $candidate
        }
      }
      if {$input eq ""} break
      set cell [clock_driver $input]
    }
    for {set i 0} {$i < [llength $chain]} {incr i} {
      dict set above [lindex $chain $i] [lrange $chain [expr {$i + 1}] end]
    }
  }

  set steps {}
  dict for {name distances} $below {
    set low [tcl::mathfunc::min {*}$distances]
    set high [tcl::mathfunc::max {*}$distances]
    if {$low > $::port_skew_aim / 2 && $high > $::port_skew_aim} {
      dict set steps $name [list 1 $low $high]
    } elseif {$high < -$::port_skew_aim / 2 && $low < -$::port_skew_aim} {
      dict set steps $name [list -1 $low $high]
    }
  }

  # Only the highest cell of a branch is sized in a round: sized together with the buffers below
  # it, a branch of the north band moved 63 ps, from 28 ps late to 35 ps early.
  set changed {}
  global_route -start_incremental
  dict for {name step} $steps {
    lassign $step direction low high
    set higher 0
    foreach cell [dict get $above $name] {
      if {[dict exists $steps $cell] && [lindex [dict get $steps $cell] 0] == $direction} {
        set higher 1
      }
    }
    if {$higher} continue
    # Early by more than a small buffer's delay, a branch gets one in front of its cell: sizing
    # down moves it a few ps at most, and a branch of a single register was 50 ps early.
    if {$direction < 0 && -$high >= $::port_delay_step} {
      set input [clock_input [get_cells $name]]
      set old_net [$::block findNet [get_full_name [get_nets -of_objects $input]]]
      lassign [[$::block findInst $name] getLocation] x y
      set buffer [insert_buffer -buffer_cell $::port_delay_cell -load_pins $input \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name port_clock_delay -net_name port_clock_delay]
      [$::block findNet [get_full_name [get_nets -of_objects $input]]] setSigType CLOCK
      if {[$old_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$old_net getWire]
      }
      lappend changed [get_full_name $buffer] remove
      puts [format "eco: %s behind %s, its port registers %.1f to %.1f ps from the mean" [get_full_name $buffer] $name $low $high]
      continue
    }
    set master [get_property [get_cells $name] ref_name]
    set size [next_clock_size $master $direction]
    if {$size eq ""} continue
    replace_cell [get_cells $name] $size
    lappend changed $name $master
    puts [format "eco: %s to %s, its port registers %.1f to %.1f ps from the mean" $name $size $low $high]
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::build/eco/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  extract_parasitics -ext_model_file $::rules -for_timing
  read_top_constraints
  return $changed
}

# A round that leaves the farthest port register farther from the mean is taken back, and the
# balancing stops there.
proc restore_clock_cells {changed} {
  global_route -start_incremental
  foreach {name master} $changed {
    if {$master ne "remove"} {
      replace_cell [get_cells $name] $master
      continue
    }
    set inst [$::block findInst $name]
    set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
    remove_buffers [list $name]
    foreach net_name $nets {
      set net [$::block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::build/eco/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  extract_parasitics -ext_model_file $::rules -for_timing
  read_top_constraints
}

file mkdir $build/eco
set farthest [report_port_clocks "eco: routed"]
for {set round 1} {$round <= 3 && $farthest > $port_skew_aim} {incr round} {
  set changed [balance_port_clocks]
  if {![llength $changed]} break
  set after [report_port_clocks "eco: round $round"]
  if {$after > $farthest} {
    puts [format "eco: round %d taken back, %.1f ps against %.1f before it" $round $after $farthest]
    restore_clock_cells $changed
    break
  }
  set farthest $after
}
report_port_clocks "eco: balanced"

# The last misses are repaired on extracted wires, in rounds that route and extract again and
# are taken back where they lose. Sign-off's extraction, on the spare-edited top, read the
# record bus from slice 0's output station to the south band 40 ps slower than ours (27.4 ps of
# setup in ours, -12.6 ps in sign-off's, run record 029), most of it in the wires between its
# repeaters, so the repair aims 45 ps past the setup check.
repair_routed_timing -setup_margin 45 -hold_margin 5 -extract_args [list -ext_model_file $rules] \
  -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
extract_parasitics -ext_model_file $rules -for_timing
read_top_constraints

# Where a cell port's short path to a credit counter shares its last gates with the long one
# from cell_valid, the repair pads neither and hold stays short. Each such end gets buffers at
# the input nearest it on its shortest path that has the setup slack to spare, so that only
# the short path slows down.
# A pad adds about 20 ps at the corner where hold is short and costs up to 35 ps of setup at SS.
# Paths from the ports aim 25 ps past the hold check, since sign-off's extraction put the cell
# ports up to 13 ps shorter than ours, and the others keep the repair's 5 ps.
set hold_margin 5.0
set port_hold_margin 25.0
set setup_guard 10.0
set pad_cell BUFx2_ASAP7_75t_R
set pad_setup 35.0
set block [ord::get_db_block]

# A round gives a repeater to each bus hop that the repair left too long, pads every end that
# misses hold, then routes the new wires and extracts again. The port paths are asked for on
# their own, since the scan paths of the 19,000 registers fill any list of the worst ends at the
# port margin and left a cell port 2 ps short at sign-off.
proc pad_hold_round {} {
  set padded 0
  global_route -start_incremental
  split_long_bus_hops $::bus_plan
  apply_bus_plan $::bus_plan
  set port_ends [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 5000 -slack_max $::port_hold_margin]
  set seen {}
  foreach end $port_ends {
    dict set seen [get_full_name [get_property $end endpoint]] 1
  }
  foreach end [concat $port_ends [find_timing_paths -path_delay min -group_path_count 5000 -slack_max $::hold_margin]] {
    set port [get_property [get_property $end startpoint] is_port]
    if {!$port && [dict exists $seen [get_full_name [get_property $end endpoint]]]} continue
    set margin [expr {$port ? $::port_hold_margin : $::hold_margin}]
    if {[get_property $end slack] >= $margin} continue
    set deficit [expr {$margin - [get_property $end slack]}]
    set pads [expr {min(6, int(ceil($deficit / 20.0)))}]
    set target ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      if {[get_property $pin slack_max] >= $pads * $::pad_setup + $::setup_guard} {
        set target $pin
      }
    }
    if {$target eq ""} {
      puts "eco: no room for hold padding on the way to [get_full_name [get_property $end endpoint]]"
      continue
    }
    set old_net [$::block findNet [get_full_name [get_nets -of_objects $target]]]
    lassign [[$::block findITerm [get_full_name $target]] getAvgXY] found x y
    for {set pad 0} {$pad < $pads} {incr pad} {
      insert_buffer -buffer_cell $::pad_cell -load_pins $target -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name hold_pad -net_name hold_pad
    }
    if {[$old_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$old_net getWire]
    }
    incr padded
    puts [format "eco: %d buffers at %s for %.1f ps of hold" $pads [get_full_name $target] $deficit]
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::build/eco/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  extract_parasitics -ext_model_file $::rules -for_timing
  read_top_constraints
  return $padded
}

for {set round 1} {$round <= 3 && [llength [find_timing_paths -path_delay min -slack_max $port_hold_margin]]} {incr round} {
  if {![pad_hold_round]} break
}
check_placement -verbose
check_supplies 1

# Extraction drops the router's patches, so the router passes once more before the database is
# written, and the figures come from a last extraction after it.
detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
save_stage $build/eco $design
extract_parasitics -ext_model_file $rules -for_timing
read_top_constraints
puts "eco: repaired setup worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts "eco: repaired hold worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
