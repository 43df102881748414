# Spare cell clusters for a routed database at either level

# one cell of each kind a cluster, and its tie cell
set spare_kinds {
  inv   INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  rbuf  BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  ao21  AO21x1_ASAP7_75t_R
  oa21  OA21x2_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  dff0  SDFHx1_ASAP7_75t_R
  dff1  SDFHx1_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# Cells that the reach serves: the level's own standard cells, without fill, taps or spares.
proc spare_served_cells {block} {
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    lappend points [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Lattice points (i, j) * pitch with i + j even serve every place within one pitch. Each point
# that serves a cell is returned with the served cell nearest to it, where its cluster goes.
proc spare_lattice_sites {cells pitch} {
  set sites {}
  foreach cell $cells {
    lassign $cell name x y
    set i0 [expr {int(floor(double($x) / $pitch))}]
    set j0 [expr {int(floor(double($y) / $pitch))}]
    set best {}
    foreach i [list $i0 [expr {$i0 + 1}]] {
      foreach j [list $j0 [expr {$j0 + 1}]] {
        if {($i + $j) % 2} continue
        set d [expr {abs($x - $i * $pitch) + abs($y - $j * $pitch)}]
        if {$best eq "" || $d < [lindex $best 0]} {
          set best [list $d $i $j]
        }
      }
    }
    lassign $best d i j
    set key "$i,$j"
    if {![dict exists $sites $key] || $d < [lindex [dict get $sites $key] 0]} {
      dict set sites $key [list $d $x $y $name]
    }
  }
  # ordered south to north, then west to east
  set ordered {}
  foreach key [dict keys $sites] {
    lassign [split $key ,] i j
    lassign [dict get $sites $key] d x y name
    lappend ordered [list $j $i $x $y $name]
  }
  set result {}
  foreach site [lsort -integer -index 1 [lsort -integer -index 0 $ordered]] {
    lappend result [lrange $site 2 4]
  }
  return $result
}

# One cluster at (x, y) in database units; its cells are placed there for the legalizer.
proc spare_make_cluster {block id x y} {
  set db [ord::get_db]
  set prefix spare_c$id
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] ${prefix}_tie]
  if {$tie eq "NULL"} {
    error "spares: cannot make ${prefix}_tie"
  }
  set net [odb::dbNet_create $block ${prefix}_lo]
  if {$net eq "NULL"} {
    error "spares: net ${prefix}_lo exists"
  }
  [$tie findITerm L] connect $net
  set cells [list $tie]
  foreach {kind master} $::spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    if {$inst eq "NULL"} {
      error "spares: cannot make ${prefix}_$kind of $master"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $cells
}

# Per cluster, the four extremes of its cells' centres, from which the distance to its farthest
# cell follows: max over cells of |x - xk| + |y - yk| is the largest of s1 x + s2 y - min(s1 xk + s2 yk).
proc spare_cluster_extremes {block} {
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(c[0-9]+)_} [$inst getName] -> id]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $clusters $id]} {
      dict set clusters $id [list [expr {$x + $y}] [expr {$x - $y}] [expr {-$x + $y}] [expr {-$x - $y}] 0]
    }
    lassign [dict get $clusters $id] a b c d n
    dict set clusters $id [list [expr {min($a, $x + $y)}] [expr {min($b, $x - $y)}] \
      [expr {min($c, -$x + $y)}] [expr {min($d, -$x - $y)}] [expr {$n + 1}]]
  }
  return $clusters
}

# The reach: for each served cell the distance to the farthest cell of its nearest cluster;
# returns the largest, its cell, and the cells beyond the bound (all in database units).
proc spare_reach {block cells bound} {
  set clusters [spare_cluster_extremes $block]
  set kinds [expr {[llength $::spare_kinds] / 2 + 1}]
  set whole {}
  dict for {id ext} $clusters {
    if {[lindex $ext 4] != $kinds} {
      error "spares: cluster $id has [lindex $ext 4] cells, not $kinds"
    }
    lappend whole [lrange $ext 0 3]
  }
  set worst 0
  set worst_cell ""
  set beyond {}
  foreach cell $cells {
    lassign $cell name x y
    set best ""
    foreach ext $whole {
      lassign $ext a b c d
      set far [expr {max($x + $y - $a, $x - $y - $b, -$x + $y - $c, -$x - $y - $d)}]
      if {$best eq "" || $far < $best} {
        set best $far
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $name
    }
    if {$best > $bound} {
      lappend beyond [list $best $x $y $name]
    }
  }
  return [list $worst $worst_cell [lsort -integer -decreasing -index 0 $beyond]]
}

# Adds the clusters, legalizes them with every other cell locked, and adds clusters where the
# reach is still beyond the bound. Fill must be out. Returns the spare cells.
proc spare_add_clusters {block pitch_um bound_um} {
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($pitch_um * $dbu)}]
  set bound [expr {round($bound_um * $dbu)}]
  set cells [spare_served_cells $block]
  set sites [spare_lattice_sites $cells $pitch]
  puts "spares: [llength $cells] standard cells served, [llength $sites] lattice points at a pitch of $pitch_um um serve them"

  set id 0
  set spares {}
  foreach site $sites {
    lassign $site x y
    lappend spares {*}[spare_make_cluster $block $id $x $y]
    incr id
  }
  for {set round 1} {1} {incr round} {
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    # the spares are placed for good
    foreach inst $spares {
      $inst setPlacementStatus PLACED
    }
    lassign [spare_reach $block $cells $bound] worst worst_cell beyond
    puts [format "spares: round %d, %d clusters, reach %.2f um (at %s), %d cells beyond %.1f um" \
      $round $id [expr {double($worst) / $dbu}] $worst_cell [llength $beyond] $bound_um]
    if {![llength $beyond]} break
    if {$round >= 4} {
      error "spares: reach still beyond $bound_um um after $round rounds"
    }
    # one more cluster at each cell beyond the bound that no added cluster of this round serves
    set placed {}
    foreach far $beyond {
      lassign $far d x y name
      set near 0
      foreach p $placed {
        if {abs($x - [lindex $p 0]) + abs($y - [lindex $p 1]) < $bound / 2} {
          set near 1
          break
        }
      }
      if {$near} continue
      lappend placed [list $x $y]
      lappend spares {*}[spare_make_cluster $block $id $x $y]
      puts "spares: cluster c$id added at $name"
      incr id
    }
  }
  return [spare_prune $block $cells $bound]
}

# A cluster whose every served cell has another cluster within the bound is dropped, the
# clusters that serve the fewest cells first, and the rest are numbered again in order.
proc spare_prune {block cells bound} {
  set clusters [spare_cluster_extremes $block]
  set served {}
  dict for {id ext} $clusters {
    dict set served $id {}
  }
  set index 0
  foreach cell $cells {
    lassign $cell name x y
    set near 0
    dict for {id ext} $clusters {
      lassign $ext a b c d
      if {max($x + $y - $a, $x - $y - $b, -$x + $y - $c, -$x - $y - $d) <= $bound} {
        dict lappend served $id $index
        incr near
      }
    }
    lappend covers $near
    incr index
  }
  set order {}
  dict for {id list} $served {
    lappend order [list $id [llength $list]]
  }
  set dropped {}
  foreach entry [lsort -integer -index 1 $order] {
    set id [lindex $entry 0]
    set spare 1
    foreach index [dict get $served $id] {
      if {[lindex $covers $index] < 2} {
        set spare 0
        break
      }
    }
    if {!$spare} continue
    foreach index [dict get $served $id] {
      lset covers $index [expr {[lindex $covers $index] - 1}]
    }
    lappend dropped $id
  }
  foreach id $dropped {
    foreach inst [$block getInsts] {
      if {[string match spare_${id}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy [$block findNet spare_${id}_lo]
  }
  set kept {}
  foreach id [dict keys $clusters] {
    if {$id ni $dropped} {
      lappend kept $id
    }
  }
  set kept [lsort -dictionary $kept]
  puts "spares: [llength $dropped] clusters dropped as served by others ([join $dropped { }]), [llength $kept] kept"
  set number 0
  foreach id $kept {
    set new c$number
    incr number
    if {$new eq $id} continue
    foreach inst [$block getInsts] {
      if {[regexp "^spare_${id}_(\\w+)\$" [$inst getName] -> kind]} {
        $inst rename spare_${new}_$kind
      }
    }
    [$block findNet spare_${id}_lo] rename spare_${new}_lo
  }
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

# The plan as built: clusters, cells, their area, and the reach.
proc spare_report {block bound_um file} {
  set dbu [$block getDbUnitsPerMicron]
  set cells [spare_served_cells $block]
  lassign [spare_reach $block $cells [expr {round($bound_um * $dbu)}]] worst worst_cell beyond
  set count 0
  set area 0.0
  set clusters {}
  set out [open $file w]
  puts $out "# spare cells: name, master, x, y (um, lower left), tie net"
  foreach inst [lsort -dictionary -index 0 [lmap i [$block getInsts] {list [$i getName] $i}]] {
    lassign $inst name inst
    if {![regexp {^spare_(c[0-9]+)_} $name -> id]} continue
    dict set clusters $id 1
    incr count
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.3f spare_%s_lo" $name [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $id]
  }
  close $out
  puts [format "spares: %d clusters, %d cells, %.2f um2, reach %.2f um at %s (bound %.1f um)" \
    [dict size $clusters] $count $area [expr {double($worst) / $dbu}] $worst_cell $bound_um]
  if {[llength $beyond]} {
    error "spares: [llength $beyond] cells beyond the reach of $bound_um um"
  }
  return [list [dict size $clusters] $count $area]
}

# Every spare input on its cluster's tie net, and every spare output open.
proc spare_check_ties {block} {
  set faults 0
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(c[0-9]+)_(\w+)$} [$inst getName] -> id kind]} continue
    incr count
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set expect [expr {[$mterm getIoType] eq "INPUT" || $kind eq "tie" ? "spare_${id}_lo" : ""}]
      set have [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {$have ne $expect} {
        puts "spares: [$inst getName]/[$mterm getName] on '$have', not '$expect'"
        incr faults
      }
    }
  }
  if {$faults} {
    error "spares: $faults spare pins off their tie"
  }
  puts "spares: $count spare cells, every input on its tie and every output open"
}

# Utilization as the plan counts it (cells, taps and macros over the core), with and without spares.
proc spare_utilization {block} {
  set all 0.0
  set own 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set all [expr {$all + $area}]
    if {![string match spare_* [$inst getName]]} {
      set own [expr {$own + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  return [list [expr {100 * $own / $core_area}] [expr {100 * $all / $core_area}]]
}

# Hold ends below the floor get a buffer in front of their pin, with every released cell and
# every spare held where it is. Returns the buffers added.
proc spare_pad_hold {block floor pad_cell setup_guard top_layer reports} {
  set hold_ends [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $floor]
  set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0.0]]
  puts "spares: $setup_misses setup ends miss, [llength $hold_ends] hold ends below $floor ps, with sign-off's parasitics"
  if {$setup_misses} {
    error "spares: setup misses after the edit"
  }
  if {![llength $hold_ends]} {
    return {}
  }

  set start {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set start [$inst getName] 1
    }
  }
  remove_fillers
  global_route -start_incremental
  set padded {}
  set pads {}
  foreach end $hold_ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $padded $name]} continue
    if {[get_property $pin is_port] || [get_property $pin slack_max] < $setup_guard} {
      error "spares: no room to pad the hold of $name"
    }
    set old_net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    lassign [[$block findITerm $name] getAvgXY] found x y
    insert_buffer -buffer_cell $pad_cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name hold_pad -net_name hold_pad
    if {[$old_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$old_net getWire]
    }
    dict set padded $name 1
    puts [format "spares: a buffer at %s for %.1f ps of hold" $name [get_property $end slack]]
  }

  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    lappend pads [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "spares: [llength $pads] buffers added by the repair: [join $pads { }]"
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
  for {set call 2} {$call <= 3 && [route_violations $reports/drc.rpt]} {incr call} {
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
  }
  puts "spares: [route_violations $reports/drc.rpt] violations after detailed routing"
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  return $pads
}
