# Clock arrivals at the registers on each side of every station-to-slice hop, timed flat
foreach name {TARGETS_LIBS TARGETS_SDC TARGETS_SLICE_NETLIST TARGETS_TOP_NETLIST TARGETS_SLICE_SPEF TARGETS_TOP_SPEF TARGETS_REGISTERS} {
  if {![info exists ::env($name)]} {
    error "hop: $name is not set"
  }
}
foreach file [list $::env(TARGETS_SDC) $::env(TARGETS_SLICE_NETLIST) $::env(TARGETS_TOP_NETLIST) \
  $::env(TARGETS_SLICE_SPEF) $::env(TARGETS_TOP_SPEF) $::env(TARGETS_REGISTERS) {*}$::env(TARGETS_LIBS)] {
  if {![file readable $file]} {
    error "hop: no $file"
  }
}

foreach library $::env(TARGETS_LIBS) {
  read_liberty $library
}
read_verilog $::env(TARGETS_SLICE_NETLIST)
read_verilog $::env(TARGETS_TOP_NETLIST)
link_design rtd_top

set slices [get_cells -filter "ref_name == rtd_slice" *]
if {[llength $slices] != 8} {
  error "hop: [llength $slices] slices linked, not 8"
}
read_spef $::env(TARGETS_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(TARGETS_SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]

# arrivals
set registers [open $::env(TARGETS_REGISTERS)]
set count 0
while {[gets $registers line] >= 0} {
  lassign $line slice side register
  set pattern [string map {[ \\[ ] \\]} $register/CLK]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] != 1} {
    error "hop: no clock pin for $register"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "hop: no clock arrival at $register"
  }
  puts "hop $slice $side $register [format %.1f $late] [format %.1f $early]"
  incr count
}
close $registers
if {$count == 0} {
  error "hop: no registers listed"
}
puts "hop done $count registers"
