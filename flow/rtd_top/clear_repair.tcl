# rtd_top release 1.1: hold repair of the edited top with sign-off's parasitics
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/checks.tcl

read_top_corners
read_db $build/edit/$design.odb
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7
read_top_constraints
set block [ord::get_db_block]
set reports $build/final
file mkdir $reports

# sign-off's extraction of the edited top, one file a corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc report_slack {when} {
  puts [format "eco: %s setup worst slack %.1f ps, hold worst slack %.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "edited, sign-off's parasitics,"
report_port_clocks "eco: edited, sign-off's parasitics"
report_checks -path_delay max -group_path_count 10 -digits 1 -corner slow > $reports/setup_before.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/hold_before.txt

# Released cells keep their size and place, so the repair may only add cells. Hold ends below a
# floor get a buffer in front of their pin, the way the released top's ECO padded them. The
# floor lies above the released top's worst hold (+0.1 ps), so that no end falls below it.
set hold_floor 1.0
set pad_cell BUFx2_ASAP7_75t_R
set setup_guard 40.0
set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0.0]]
set hold_ends [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $hold_floor]
puts "eco: $setup_misses setup ends miss, [llength $hold_ends] hold ends below $hold_floor ps, with sign-off's parasitics"
if {$setup_misses} {
  error "eco: setup misses after the edit; see $reports/setup_before.txt"
}

set start_masters {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}

if {[llength $hold_ends]} {
  remove_fillers
  global_route -start_incremental
  set padded {}
  foreach end $hold_ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $padded $name]} continue
    if {[get_property $pin is_port] || [get_property $pin slack_max] < $setup_guard} {
      error "eco: no room to pad the hold of $name"
    }
    set old_net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    lassign [[$block findITerm $name] getAvgXY] found x y
    insert_buffer -buffer_cell $pad_cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name hold_pad -net_name hold_pad
    if {[$old_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$old_net getWire]
    }
    dict set padded $name 1
    puts [format "eco: a buffer at %s for %.1f ps of hold" $name [get_property $end slack]]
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

  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]]} continue
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: $added cells added by the repair"
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  for {set call 2} {$call <= 3 && [route_violations $reports/drc.rpt]} {incr call} {
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  }
  puts "eco: [route_violations $reports/drc.rpt] violations after detailed routing"
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
}
check_placement -verbose
check_supplies 1
save_stage $reports $design
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $reports/$design.v
puts "eco: done"
