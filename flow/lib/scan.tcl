# Scan insertion by database edits, since the tools insert no scan

# Every plain flop becomes the SDFH flop of the same drive and threshold, keeping its name and
# nets. SI stays open until the chains are stitched after placement. Flops with an asynchronous
# clear (the reset synchronizers) have no scan twin in the kit and stay as they are.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
      error "flop [$inst getName] ($master) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# Removes a net that a tie cell drives, directly or through buffers, once it has no other reader.
proc release_tied_net {net} {
  if {$net eq "NULL"} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {[llength [$net getBTerms]]} return
  odb::dbNet_destroy $net
  if {$driver eq ""} return

  set master [[$driver getMaster] getName]
  if {[string match TIELO* $master]} {
    odb::dbInst_destroy $driver
  } elseif {[string match BUF* $master]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    release_tied_net $input
  } else {
    error "scan output is driven by [$driver getName] ($master), not a tie"
  }
}

# Chains follow a serpentine through bands of rows (band in um), so each hop is short. The
# ordered flops are cut into equal chains from north to south.
proc stitch_scan_chains {scan_in scan_out chains band} {
  set block [ord::get_db_block]
  set band [expr {round($band * [$block getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -decreasing -index 0 $flops]
  set length [expr {([llength $flops] + $chains - 1) / $chains}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set in_term [$block findBTerm "${scan_in}\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${scan_in}\[$chain\]"]
      $in_term connect $net
    }
    foreach member $members {
      set inst [lindex $member 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # The RTL ties each scan output low, through a port buffer where outputs share the tie.
    set out_term [$block findBTerm "${scan_out}\[$chain\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    release_tied_net $old_net
    $out_term connect $net
    puts "scan: chain $chain holds [llength $members] flops"
  }
}
