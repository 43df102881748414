# The spine's scan chains: one set for each clock domain, stitched by location after a first
# placement. The reset synchronizers keep their plain flops and stay out of the chains.

proc scan_flops {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# A serpentine through bands of rows from north to south keeps each hop short. A synchronizer's
# second stage follows its first, so that the first stage feeds nothing else.
proc chain_order {flops band} {
  set band [expr {round($band * [[ord::get_db_block] getDefUnits])}]
  set keyed {}
  set second_stages {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*\.)stage2(.*)$} $name -> head tail]} {
      dict set second_stages "${head}stage1$tail" $inst
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -decreasing -index 0 $keyed]

  set ordered {}
  foreach entry $keyed {
    set inst [lindex $entry 2]
    lappend ordered $inst
    if {[dict exists $second_stages [$inst getName]]} {
      lappend ordered [dict get $second_stages [$inst getName]]
      dict unset second_stages [$inst getName]
    }
  }
  if {[dict size $second_stages]} {
    error "scan: synchronizer stages without their first stage: [dict keys $second_stages]"
  }
  return $ordered
}

proc is_first_stage {inst} {
  string match *.stage1* [$inst getName]
}

# The RTL ties the spine's scan outputs low through a buffer. The port leaves that net, and cells
# that then drive nothing go.
proc free_output {term} {
  set net [$term getNet]
  if {$net eq "NULL"} return
  $term disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      error "scan output [$term getName] is driven by [$driver getName]"
    }
    set input [signal_pin $driver input]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Cuts the ordered flops into chains of equal length, none ending on a synchronizer's first
# stage, and joins them to the ports from scan_in[first] and scan_out[first] on.
proc stitch_chains {flops first chains} {
  set block [ord::get_db_block]
  set length [expr {([llength $flops] + $chains - 1) / $chains}]
  set start 0
  set ends {}
  for {set chain $first} {$chain < $first + $chains} {incr chain} {
    set stop [expr {min($start + $length, [llength $flops]) - 1}]
    if {$chain == $first + $chains - 1} {
      set stop [expr {[llength $flops] - 1}]
    }
    while {[is_first_stage [lindex $flops $stop]]} {
      incr stop
    }
    set members [lrange $flops $start $stop]
    set start [expr {$stop + 1}]

    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_term connect $net
    }
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    free_output $out_term
    $out_term connect $net
    lappend ends [list $chain [lindex $members 0] [lindex $members end]]
    puts "scan: chain $chain holds [llength $members] flops"
  }
  return $ends
}

# Each chain's pins go to the west edge in the band nearer its first or last flop, stacked two
# M4 tracks apart below the pins already there.
proc place_chain_pins {ends} {
  set dbu [[ord::get_db_block] getDefUnits]
  set north_y [expr {$::die_height - $::north_band_height + 1.0}]
  set south_y [expr {$::south_band_height - 1.0}]
  foreach end $ends {
    lassign $end chain head tail
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] inst [list $head $tail] {
      set y [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
      if {$y > $::die_height / 2} {
        place_pin -pin_name $port -layer M4 -location [list 0 $north_y] -pin_size [list 0.2 [pin_width M4]] -force_to_die_boundary
        set north_y [expr {$north_y + 0.096}]
      } else {
        place_pin -pin_name $port -layer M4 -location [list 0 $south_y] -pin_size [list 0.2 [pin_width M4]] -force_to_die_boundary
        set south_y [expr {$south_y - 0.096}]
      }
    }
  }
}
