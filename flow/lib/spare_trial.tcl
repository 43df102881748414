# Metal-only change with spare cells, on either level's database with spares
#
# The reconnection list is plain text, one command a line, and # starts a comment:
#   net NAME                             a new net
#   connect INSTANCE PIN NET [PRESENT]   moves the pin onto NET; PRESENT, when given, is the net
#                                        that the pin must be on now, or - for an open pin
# Names are written as the database keeps them (u_core.count\[3\]), or without the backslashes.
# A pin's old net and its new one count as touched, and only touched nets are routed again.
set design $::env(TRIAL_DESIGN)
source [file join [file dirname [file dirname [file normalize [info script]]]] $design setup.tcl]
source $flow_root/lib/checks.tcl
set started [clock seconds]

# The top reads the slice's views at SS and FF and its own port constraints.
if {$design eq "rtd_top"} {
  read_top_corners
  read_db $::env(TRIAL_START)
  set_top_wires
  read_top_constraints
  set top_layer M7
} else {
  read_kit_corners
  read_db $::env(TRIAL_START)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  set_kit_wires
  set top_layer M5
}
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set block [ord::get_db_block]
file mkdir $build

# every cell as it stands, fill included
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "trial: [dict size $start_cells] cells in $::env(TRIAL_START)"

# the list
set edits {}
set list_file [open $::env(TRIAL_LIST)]
set number 0
while {[gets $list_file line] >= 0} {
  incr number
  regsub {#.*} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words]} {
    lappend edits [list $number {*}$words]
  }
}
close $list_file
if {![llength $edits]} {
  error "trial: $::env(TRIAL_LIST) holds no reconnection"
}

proc trial_error {number message} {
  error "trial: $::env(TRIAL_LIST) line $number: $message"
}

# A name is looked up as written, then with its brackets escaped as the database keeps them.
proc find_object {kind name number} {
  set find [dict get {instance findInst net findNet} $kind]
  set escaped [string map {{[} {\[} {]} {\]}} [string map {{\[} {[} {\]} {]}} $name]]
  foreach candidate [list $name $escaped] {
    set object [$::block $find $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  trial_error $number "no $kind $name"
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

global_route -start_incremental

# reconnections
set touched {}
foreach edit $edits {
  set words [lassign $edit number command]
  switch -- $command {
    net {
      if {[llength $words] != 1} {
        trial_error $number "net takes one name"
      }
      set name [lindex $words 0]
      if {[$block findNet $name] ne "NULL"} {
        trial_error $number "net $name exists"
      }
      set net [odb::dbNet_create $block $name]
      touch $net
      puts "trial: net $name created"
    }
    connect {
      if {[llength $words] ni {3 4}} {
        trial_error $number "connect takes an instance, a pin, a net and maybe the present net"
      }
      lassign $words inst_name pin_name net_name present
      set inst [find_object instance $inst_name $number]
      set net [find_object net $net_name $number]
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        trial_error $number "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin_name"
      }
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        trial_error $number "[$inst getName]/$pin_name is a supply pin"
      }
      set old [$iterm getNet]
      set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
      if {[llength $words] == 4 && ($present eq "-" ? $old ne "NULL" : $old ne [find_object net $present $number])} {
        trial_error $number "[$inst getName]/$pin_name is on $old_name, not on $present"
      }
      if {$old eq $net} {
        trial_error $number "[$inst getName]/$pin_name is on [$net getName] already"
      }
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            trial_error $number "[$net getName] is driven by [[$other getInst] getName]/[[$other getMTerm] getName] already"
          }
        }
        foreach port [$net getBTerms] {
          if {[$port getIoType] eq "INPUT"} {
            trial_error $number "[$net getName] is driven by port [$port getName] already"
          }
        }
      }
      $iterm disconnect
      $iterm connect $net
      touch $old
      touch $net
      puts "trial: [$inst getName]/$pin_name from $old_name to [$net getName]"
    }
    default {
      trial_error $number "unknown command $command"
    }
  }
}

# Each touched net must end with one driver, and a net without pins is a slip in the list.
foreach net [dict values $touched] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || !$loads} {
    error "trial: [$net getName] ends with $drivers drivers and $loads loads"
  }
  puts [format "trial: touched %s, %d pins" [$net getName] [expr {$drivers + $loads}]]
}

# The touched nets lose their wires, and only they are routed again.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Antennas are bridged in metal, since a repeater would add a cell.
detailed_route -output_drc $build/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -bridge_antennas
for {set call 2} {$call <= 3 && [route_violations $build/drc.rpt]} {incr call} {
  detailed_route -output_drc $build/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -bridge_antennas
}
set violations [route_violations $build/drc.rpt]
puts "trial: $violations violations after detailed routing"

# No cell added, removed, moved, turned or resized
set changed {}
set kept 0
set found 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
    continue
  }
  incr found
  if {[dict get $start_cells $name] ne $now} {
    lappend changed "$name was [dict get $start_cells $name], is $now"
  } else {
    incr kept
  }
}
if {$found < [dict size $start_cells]} {
  lappend changed "[expr {[dict size $start_cells] - $found}] cells removed"
}
if {[llength $changed]} {
  puts [join [lrange $changed 0 19] \n]
  error "trial: [llength $changed] cell changes, where the trial may change metal only"
}
puts "trial: all $kept cells in place, none added or removed"

foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL"} {
    error "trial: [$net getName] has no wire after routing"
  }
}
set wiring_faults [check_wiring]
if {$wiring_faults} {
  error "trial: $wiring_faults wiring faults"
}

write_db $build/$design.odb
write_def $build/$design.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build/$design.v

# The database is written first, so that violations left by the router can be looked at.
if {$violations} {
  error "trial: $violations router violations left"
}

# our own extraction, for a first look at the paths through the touched nets ahead of sign-off
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
if {$design eq "rtd_top"} {
  read_top_constraints
}
set timed {}
foreach net [dict values $touched] {
  if {![string match spare_c*_lo [$net getName]]} {
    lappend timed [sta::db_net_to_sta $net]
  }
}
if {[llength $timed]} {
  report_checks -path_delay max -through $timed -fields {slew cap} -digits 1 -corner slow > $build/setup_touched.txt
  report_checks -path_delay min -through $timed -fields {slew cap} -digits 1 -corner fast > $build/hold_touched.txt
}
puts [format "trial: own extraction, setup worst slack %.1f ps, hold worst slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "trial: %d reconnections, %d nets touched, %d router violations, %d cells unchanged, %d s" \
  [llength $edits] [dict size $touched] $violations $kept [expr {[clock seconds] - $started}]]
