# A level's hand-off SDC of one mode and corner, with the port budgets' reference resolved to pins
set t0 [clock milliseconds]
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "standalone_sdc: $name is not set" }
  return $default
}
set step [setting HANDOFF_SDC_STEP]
set level [setting HANDOFF_SDC_LEVEL rtd_top]
set mode [setting HANDOFF_SDC_MODE]
set corner [setting HANDOFF_SDC_CORNER]
set signoff [file join [pwd] [setting HANDOFF_SDC_SIGNOFF $root/build/signoff/$level]]
set out [file join [pwd] [setting HANDOFF_SDC_OUT $root/build/handoff_sdc]]
set libs [setting HANDOFF_SDC_LIBS]
set committed [file join [pwd] [setting HANDOFF_SDC_COMMITTED $root/constraints/$level.$mode.sdc]]
set helper [file normalize [setting HANDOFF_SDC_HELPER /opt/signoff/sdc.tcl]]
set standalone [file join [pwd] [setting HANDOFF_SDC_FILE $out/$level.$mode.$corner.sdc]]
set work $out/work/$level.$mode.$corner
set figures $work/committed.tsv
set tolerance 0.05
set label [setting HANDOFF_SDC_LABEL "$mode $corner"]
file mkdir $work

proc shown {path} {
  set at [string length $::root/]
  expr {[string first $::root/ $path] == 0 ? [string range $path $at end] : $path}
}
proc fail {message} {
  puts "standalone_sdc: FAIL $::label: $message"
  exit 1
}
proc seconds {} { expr {([clock milliseconds] - $::t0) / 1000.0} }

# Cells of this corner and hardened blocks by their timing views, then the netlist and wires
proc load_design {} {
  foreach file [concat $::libs [list $::signoff/layout/final.v $::signoff/parasitics/$::corner.spef]] {
    if {![file readable $file]} { fail "no $file" }
  }
  suppress_msg 1212
  foreach library $::libs { read_liberty $library }
  read_verilog $::signoff/layout/final.v
  link_design $::level
  read_spef $::signoff/parasitics/$::corner.spef
}

# Worst setup and hold slack of every port but the clocks, the reference pins that the timer holds
# and their clock arrivals, and the constraints as the timer holds them (write_sdc). A port's slack
# is that of its worst path; an input that reaches no check (unread, or held by case analysis) has
# none, where the timer would give minus its arrival.
proc measure {name} {
  set held $::work/$name.read.sdc
  write_sdc -no_timestamp -digits 6 $held
  set channel [open $held]
  set text [read $channel]
  close $channel
  set references {}
  foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]*)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    dict set references $clock $pin 1
  }
  set rows {}
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
      set object [get_pins $pin]
      lappend rows [list reference $clock $pin [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
    }
  }
  set clocks {}
  foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] } }
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clocks} continue
    if {[get_property $port direction] eq "input" && ![llength [get_fanout -from $port -endpoints_only -flat]]} {
      lappend rows [list port [get_full_name $port] none none]
    } else {
      lappend rows [list port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  return $rows
}

# A figure in ps, or "" where the timer has none
proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

if {$step eq "write"} {
  load_design

  # In sta, with no database, the helper counts macro clock pins as tree sinks, which sign-off in
  # openroad leaves out. Each source of the helper gets the macros from Liberty instead (the slice
  # is a macro there, the SRAM a memory), and at_mean_arrival is wrapped to keep what it gave the SDC.
  set macros [lsort -unique [lmap cell [get_cells *] {
    if {![get_property $cell is_macro] && ![get_property [get_property $cell liberty_cell] is_memory]} continue
    get_property $cell ref_name
  }]]
  set resolved {}
  rename ::source ::standalone_source
  proc ::source {args} {
    catch { uplevel 1 [list ::standalone_source {*}$args] } result options
    if {[file normalize [lindex $args end]] eq $::helper} {
      proc ::clock_arrival::macros {} { return $::macros }
      catch { rename ::standalone_at_mean_arrival {} }
      rename ::at_mean_arrival ::standalone_at_mean_arrival
      proc ::at_mean_arrival {clock} {
        set words [::standalone_at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} { fail "at_mean_arrival $clock gave no reference pin: [list $words]" }
        set literal [lreplace $words $at+1 $at+1 [get_full_name [lindex $words $at+1]]]
        if {[dict exists $::resolved $clock] && [dict get $::resolved $clock] ne $literal} {
          fail "at_mean_arrival $clock gave [dict get $::resolved $clock], then $literal"
        }
        dict set ::resolved $clock $literal
        return $words
      }
    }
    return -options $options $result
  }
  set ::clock_tree_built 1
  read_sdc $committed
  set_propagated_clock [all_clocks]

  # Sign-off's timing records the pin it used; the resolution must give the same.
  set record $signoff/timing/$mode/$corner/sta.tsv
  if {[file readable $record]} {
    set channel [open $record]
    set matched 0
    while {[gets $channel line] >= 0} {
      if {![string match reference\t* $line]} continue
      incr matched
      lassign [split $line \t] -> clock pin
      if {![dict exists $resolved $clock]} { fail "sign-off references $clock, which the SDC never resolved here" }
      set here [lindex [dict get $resolved $clock] end]
      if {$here ne $pin} { fail "$clock resolves to $here here, but sign-off's timing used $pin ([shown $record])" }
    }
    close $channel
    if {!$matched} { fail "sign-off's timing record [shown $record] names no reference pin" }
    set record_note "as in sign-off's [shown $record]"
  } else {
    fail "no sign-off timing record at [shown $record] to check against"
  }

  # The committed text, without the helper and with each reference written out
  set channel [open $committed]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
      if {[file normalize $file] ne $helper} { fail "[shown $committed] sources $file, which a standalone SDC cannot" }
      continue
    }
    while {[regexp -indices {\[at_mean_arrival\s+([^\]\s]+)\s*\]} $line call name]} {
      set clock [string range $line {*}$name]
      if {![dict exists $resolved $clock]} { fail "at_mean_arrival $clock was never called while reading [shown $committed]" }
      set line [string replace $line {*}$call [list [dict get $resolved $clock]]]
    }
    lappend lines $line
  }
  set body [join $lines \n]
  foreach word [list at_mean_arrival mean_clock_arrival clock_arrival:: clock_tree_built $helper] {
    if {[string first $word $body] >= 0} { fail "the standalone text still uses $word" }
  }
  set database "[shown $signoff] (layout/final.v sha256 [string range [lindex [exec sha256sum $signoff/layout/final.v] 0] 0 11],\
    parasitics/$corner.spef sha256 [string range [lindex [exec sha256sum $signoff/parasitics/$corner.spef] 0] 0 11])"
  set header "# Generated by scripts/standalone_sdc.tcl from [shown $committed] on the sign-off database $database at corner $corner. Do not edit."
  set note [join [list "# Each reference pin is the register clock pin nearest the mean clock arrival there. Time with propagated clocks." \
    "# OpenSTA 3.1.0 crashes on a reference pin read before its timing graph exists: build the graph first."] \n]
  file mkdir [file dirname $standalone]
  set channel [open $standalone.new w]
  puts $channel "$header\n$note\n$body"
  close $channel
  file rename -force $standalone.new $standalone

  # The committed SDC's figures, for the comparison
  set rows [measure committed]
  set channel [open $figures w]
  puts $channel [join [list seconds [format %.0f [seconds]]] \t]
  foreach row $rows { puts $channel [join $row \t] }
  close $channel
  set pins [join [lmap {clock words} $resolved { format "%s at %s" $clock [lindex $words end] }] ", "]
  puts [format "standalone_sdc: %s wrote %s, %s, %s (%.0f s)" $label [shown $standalone] $pins $record_note [seconds]]
  exit 0
}

if {$step ne "compare"} { fail "HANDOFF_SDC_STEP is $step, not write or compare" }
if {![file readable $figures]} { fail "no committed figures at [shown $figures]: run the write step first" }
if {![file readable $standalone]} { fail "no standalone SDC at [shown $standalone]" }
load_design
# OpenSTA 3.1.0 crashes at the first timing update after a set_input_delay -reference_pin that was
# read before the timing graph existed. A pin's vertices build the graph.
foreach pin [get_pins -of_objects [lindex [get_cells *] 0]] { $pin vertices; break }
sta::redirect_string_begin
set code [catch { read_sdc $standalone } message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$code} { fail "[shown $standalone] does not read: $message" }
set warnings [lsearch -all -inline -regexp [split $said \n] {^(Warning|Error)}]
if {[llength $warnings]} { fail "[shown $standalone] reads with [llength $warnings] warnings, first: [lindex $warnings 0]" }
if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
  fail "[shown $standalone] brought in the sign-off helper"
}
set_propagated_clock [all_clocks]
set mine [measure [string map {committed committed_copy} [file rootname [file tail $standalone]]]]

# Both sides' figures, by kind and name
set channel [open $figures]
set theirs {}
while {[gets $channel line] >= 0} { lappend theirs [split $line \t] }
close $channel
set write_seconds [lindex [lsearch -inline -index 0 $theirs seconds] 1]
foreach {side rows} [list committed $theirs standalone $mine] {
  foreach row $rows {
    switch [lindex $row 0] {
      reference { dict set refs $side [lindex $row 1] [lrange $row 2 end] }
      port { dict set ports [lindex $row 1] $side [lrange $row 2 3] }
    }
  }
}
set problems {}
set worst 0.0
set compared 0
proc differ {what a b} {
  set a [number $a]
  set b [number $b]
  if {$a eq "" && $b eq ""} { return 0 }
  if {$a eq "" || $b eq ""} {
    lappend ::problems "$what: [expr {$a eq "" ? "none" : $a}] with the committed SDC, [expr {$b eq "" ? "none" : $b}] standalone"
    set ::worst Inf
    return 1
  }
  set gap [expr {abs($a - $b)}]
  if {$gap > $::worst} { set ::worst $gap }
  if {$gap > $::tolerance} { lappend ::problems [format "%s: %.3f ps with the committed SDC, %.3f ps standalone" $what $a $b] }
  return 1
}
foreach side {committed standalone} { if {![dict exists $refs $side]} { dict set refs $side {} } }
set clocks [lsort -unique [concat [dict keys [dict get $refs committed]] [dict keys [dict get $refs standalone]]]]
foreach clock $clocks {
  foreach side {committed standalone} {
    set got($side) [expr {[dict exists $refs $side $clock] ? [dict get $refs $side $clock] : {none {} {}}}]
  }
  lassign $got(committed) pin early late
  lassign $got(standalone) pin2 early2 late2
  if {$pin ne $pin2} { lappend problems "$clock reference pin: $pin with the committed SDC, $pin2 standalone" }
  differ "$clock reference pin early arrival" $early $early2
  differ "$clock reference pin late arrival" $late $late2
}
if {![llength $clocks]} { lappend problems "neither side has a reference pin" }

# The constraints as the timer holds them, line by line
set read_back(committed) $work/committed.read.sdc
set read_back(standalone) $work/[string map {committed committed_copy} [file rootname [file tail $standalone]]].read.sdc
foreach side {committed standalone} {
  set channel [open $read_back($side)]
  set held($side) [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#|^$}]
  close $channel
}
set differing 0
foreach a $held(committed) b $held(standalone) { if {$a ne $b} { incr differing } }
if {$differing} {
  lappend problems "$differing lines of the constraints as read differ (diff [shown $read_back(committed)] [shown $read_back(standalone)])"
}

dict for {port sides} $ports {
  if {![dict exists $sides committed] || ![dict exists $sides standalone]} {
    lappend problems "port $port is on one side only"
    continue
  }
  lassign [dict get $sides committed] setup hold
  lassign [dict get $sides standalone] setup2 hold2
  set timed [differ "$port setup slack" $setup $setup2]
  incr compared [expr {[differ "$port hold slack" $hold $hold2] || $timed}]
}
puts [format "standalone_sdc: %s ports %d, worst difference %.3f ps" $label $compared $worst]
puts [format "standalone_sdc: %s seconds: write session %s, compare session %.0f" $label $write_seconds [seconds]]
if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] { puts "standalone_sdc: FAIL $label: $problem" }
  if {[llength $problems] > 10} { puts "standalone_sdc: FAIL $label: [expr {[llength $problems] - 10}] more" }
  exit 1
}
exit 0
