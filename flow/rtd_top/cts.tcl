# rtd_top clock tree: a trunk from the west pin to the spine, taps at each slice row and band
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bus_plan.tcl]
source $flow_root/lib/checks.tcl

read_top_corners
read_db $build/place/$design.odb
read_sdc $::env(SDC_FUNC)
set_top_wires
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set slices [slice_instances]
set spine_west [expr {double([[[lindex $slices 0] getBBox] xMax]) / $dbu}]
set spine_east [expr {double([[[lindex $slices $slice_rows] getBBox] xMin]) / $dbu}]
set spine_x [expr {($spine_west + $spine_east) / 2}]

# The fences have placed the bands, stations and FIFOs. The tree builder treats a fence as full
# and put the south band's clock buffers in the spine above it, with leaf nets up to 290 um long,
# so the fences go before the tree is built. Legal cells keep their places.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# trunk
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A buffer at least every trunk_hop along the spine, the last one at height to_y.
set trunk_cell BUFx16f_ASAP7_75t_R
set trunk_hop 150.0
proc run_trunk {name input from_y to_y} {
  set steps [expr {max(1, int(ceil(abs($to_y - $from_y) / $::trunk_hop)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
    set net [add_clock_buffer "${name}_$step" $::trunk_cell $::spine_x $y $net]
  }
  return $net
}

set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]

# A clock gate whose registers spread wide gets a copy for each group of them. The placer spread
# a north port's 76 beat registers over 190 um of the band around one gate, and the builder, which
# did not copy that gate, hung them on a tree of four levels below it: the gate was clocked 240 to
# 300 ps before its registers, and its enable, from the cell ports 470 ps into the cycle, missed
# the gate's setup. The registers are taken in order along their wider spread, a group at most
# gate_span wide, and each copy stands at the middle of its group, so that the tree reaches every
# copy about as late as it reaches a register.
set gate_span 40.0
set split_gates 0
set gate_copies 0
foreach iterm [$port_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set loads {}
  foreach load [$gclk getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [$load getAvgXY] found x y
    lappend loads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $load]
  }
  if {[llength $loads] < 2} continue
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set groups {}
  set group {}
  foreach load [lsort -real -index $axis $loads] {
    if {[llength $group] && [lindex $load $axis] - [lindex $group 0 $axis] > $gate_span} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group
  if {[llength $groups] < 2} continue

  incr split_gates
  set base [regsub -all {[^A-Za-z0-9]} [$gate getName] _]
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "gate_copy_${index}_$base"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "gate_copy_${index}_${base}_gclk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $net
      }
      incr gate_copies
    }
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
detailed_placement
global_connect
puts "cts: $split_gates clock gates split, $gate_copies copies added"

set sinks [$port_net getITerms]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set pin_y [expr {double($pin_y) / $dbu}]

# The pin's wire crosses the plain channel to the spine, where the first buffer stands. That
# buffer is small, since the port's driver sees its input through 130 um of wire.
set entry [add_clock_buffer clock_entry BUFx8_ASAP7_75t_R [expr {$spine_west + 2.0}] $pin_y $port_net]
set center [add_clock_buffer clock_center $trunk_cell $spine_x $pin_y $entry]

# Each row's tap is level with its slices' clock pins, and each band's at its middle.
set tap_y {}
foreach row {0 1 2 3} {
  lassign [[[lindex $slices $row] findITerm core_clk] getAvgXY] found x y
  dict set tap_y "row_$row" [expr {double($y) / $dbu}]
}
dict set tap_y north_band [expr {$die_height - $north_band_height / 2}]
dict set tap_y south_band [expr {$south_band_height / 2}]

set taps {}
foreach branch {{row_1 row_0 north_band} {row_2 row_3 south_band}} {
  set net $center
  set y $pin_y
  foreach tap $branch {
    set net [run_trunk "clock_trunk_$tap" $net $y [dict get $tap_y $tap]]
    set y [dict get $tap_y $tap]
    dict set taps $tap [add_clock_buffer "clock_tap_$tap" BUFx12_ASAP7_75t_R $spine_x $y $net]
  }
}

# Every sink goes to the tap of its band or of the nearest slice row.
proc tap_of {y} {
  if {$y >= $::die_height - $::north_band_height} {
    return north_band
  }
  if {$y <= $::south_band_height} {
    return south_band
  }
  set nearest row_0
  foreach row {1 2 3} {
    if {abs($y - [dict get $::tap_y row_$row]) < abs($y - [dict get $::tap_y $nearest])} {
      set nearest row_$row
    }
  }
  return $nearest
}

set tap_sinks {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set tap [tap_of [expr {double($y) / $dbu}]]
  $iterm disconnect
  $iterm connect [dict get $taps $tap]
  dict incr tap_sinks $tap
}
puts "cts: core_clk sinks at each tap $tap_sinks"

# The trunk stays as it is built, and its nets keep to the two top layers. The tap nets are
# left free for the trees.
set trunk_cells {}
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    lappend trunk_cells [$inst getName]
    lappend trunk_nets [[[$inst findITerm A] getNet] getName]
  }
}
set trunk_nets [lsort -unique $trunk_nets]
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
set_net_routing -layers M6-M7 [get_nets [lsearch -all -inline -not -exact $trunk_nets core_clk]]

# Trees below the taps. The builder balances the whole clock, and counts the slices' own
# insertion delay from their timing view, so the slice pins come early. It may copy clock
# gates: the north port registers' gates take their enable from the cell ports 470 ps into the
# cycle, and a copy near each group of registers is clocked later than one gate for all 76.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 -max_skew 30 -clone_clock_gates

estimate_parasitics -placement
read_top_constraints

# Mean clock arrival at the slice's registers, the midpoint of the earliest and latest clock
# tree paths in its timing view at the slew seen at its pin.
proc slice_insertion {slew} {
  set channel [open $::env(SLICE_LIB)]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {$start < 0 || ![regexp -start $start $pattern $text -> template values]} {
      error "cts: no $kind for core_clk in $::env(SLICE_LIB)"
    }
    regexp [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}] $text -> index
    set slews [split $index ,]
    set delays [split $values ,]
    set at [expr {min(max($slew, [lindex $slews 0]), [lindex $slews end])}]
    for {set i 1} {$i < [llength $slews] - 1 && $at > [lindex $slews $i]} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set d0 [lindex $delays [expr {$i - 1}]]
    set d1 [lindex $delays $i]
    set total [expr {$total + $d0 + ($d1 - $d0) * ($at - $s0) / ($s1 - $s0)}]
  }
  return [expr {$total / 2}]
}

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# The registers across the hop from a slice's ports: the stations that launch into its inputs and
# capture its outputs.
proc station_clock_pins {slice} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins [$slice getName]/*] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^(core_clk|scan_)} $name]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set clock_pins {}
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
    [get_fanout -from $outputs -endpoints_only -only_cells]] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      lappend clock_pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  if {![llength $clock_pins]} {
    error "cts: no station registers beside [$slice getName]"
  }
  return $clock_pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# How far the slice's registers come ahead of the aim.
proc slice_lead {slice aim} {
  set pin [get_pins [$slice getName]/core_clk]
  set arrival [get_property $pin arrival_max_rise]
  set insertion [slice_insertion [get_property $pin slew_max_rise]]
  expr {$aim - $arrival - $insertion}
}

# The builder leaves the slices of the inner rows early, since their taps are nearer the pin. A
# chain of buffers at such a slice's clock pin brings its registers to the mean arrival of its
# own stations, within half a buffer. On the routed and extracted top of run 028 flat timing read
# each slice's port registers 2 to 14 ps later against its stations than this estimate did, so the
# aim is station_lead ahead of the stations. The slices of the outer rows, which need no chain,
# came within 12 ps of their stations there.
set station_lead 6.0
set delay_cell BUFx4_ASAP7_75t_R
foreach slice $slices {
  set stations [station_clock_pins $slice]
  set aim [expr {[mean_arrival $stations] - $station_lead}]
  set pin [$slice findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  set x [expr {double($x) / $dbu + ($x > $spine_x * $dbu ? -2.0 : 2.0)}]
  set y [expr {double($y) / $dbu}]
  set added {}
  while {[slice_lead $slice $aim] > 10.0} {
    lappend added [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$slice getName]/core_clk] \
      -location [list $x $y] -buffer_name "clock_delay_[$slice getName]" -net_name "clock_delay_[$slice getName]"]
    estimate_parasitics -placement
  }

  # One buffer of the chain takes the size that leaves the smallest lead either way.
  if {[llength $added]} {
    set tuned [lindex $added 0]
    set best {}
    foreach cell {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} {
      replace_cell $tuned $cell
      estimate_parasitics -placement
      set lead [expr {abs([slice_lead $slice $aim])}]
      if {![llength $best] || $lead < [lindex $best 1]} {
        set best [list $cell $lead]
      }
    }
    replace_cell $tuned [lindex $best 0]
    estimate_parasitics -placement
  }
  puts [format "cts: %s clock pin %.1f ps, %d delay buffers, registers %.1f ps from the mean of its %d station registers" \
    [$slice getName] [get_property [get_pins [$slice getName]/core_clk] arrival_max_rise] [llength $added] \
    [expr {-[slice_lead $slice [expr {$aim + $station_lead}]]}] [llength $stations]]
}

read_top_constraints

# Setup repair, with the bus repeaters kept in their lanes. Hold waits for the global route: the
# port paths of the bands need about 100 ps of padding at SS against the mean register, and
# padding them here as well as after the global route stacked twelve buffers on some of them.
repair_timing -setup -skip_cell_moves
strengthen_bus_repeaters [file join [file dirname [info script]] bus_plan.csv] 20.0
lay_bus_lanes [file join [file dirname [info script]] bus_plan.csv]
detailed_placement
global_connect
check_placement -verbose
check_supplies 1

# reports
set reports $build/cts
file mkdir $reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/skew.txt
report_clock_latency -include_internal_latency -digits 1 >> $reports/skew.txt
report_port_clocks cts
report_checks -path_delay max -group_path_count 10 -digits 1 -corner slow > $reports/setup.txt
report_checks -path_delay max -group_path_count 30 -format end -digits 1 -path_group core_clk > $reports/core_clk.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner slow > $reports/hold_slow.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/hold_fast.txt
set mean [mean_register_arrival]
puts [format "cts: top registers at %.1f ps on average" $mean]
foreach slice $slices {
  puts [format "cts: %s registers %.1f ps from the top's mean, %.1f ps from its stations" [$slice getName] \
    [expr {-[slice_lead $slice $mean]}] [expr {-[slice_lead $slice [mean_arrival [station_clock_pins $slice]]]}]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage $build/cts $design
