# Hand-off constraints of one mode, with each port delay's reference pin written out

set mode $::env(MODE)
set constraints constraints/$mode.sdc
set out_dir $::env(HANDOFF_DIR)/sdc
file mkdir $out_dir

# All corners in one session
# One SDC serves every corner, so the reference pin is chosen with the three
# corners loaded together, as the pin nearest the mean at each of them.
set processes {slow SS typical TT fast FF}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corners [lmap corner $::env(CORNERS) { dict get $processes $corner }]
define_corners {*}$corners
foreach process $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $process [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach view [lsort [glob $::env(VIEWS_DIR)/*.lib]] {
    read_liberty -corner $process $view
  }
}

read_db $::env(LAYOUT_DB)
foreach corner $::env(CORNERS) {
  read_spef -corner [dict get $processes $corner] $::env(HANDOFF_DIR)/unst_bpu_$corner.spef
}

# Read the constraints
# The budget helper is left out. A stand-in at_mean_arrival notes the clock
# and gives its words as before the tree, and the reference pins are chosen
# below once the clocks are propagated. Each call must stand alone as
# `set NAME [at_mean_arrival CLOCK]` or inline as `{*}[at_mean_arrival CLOCK]`,
# so that the words can be put back in its place.
set file [open $constraints]
set lines [split [string trimright [read $file] \n] \n]
close $file

set kept {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
    if {$sourced ne $::env(HELPER)} {
      error "sdc: $constraints line $number sources $sourced, which the hand-off cannot carry"
    }
    continue
  }
  lappend kept $line
}
set staged $out_dir/$mode.staged.sdc
set file [open $staged w]
puts $file [join $kept \n]
close $file

set asked {}
proc at_mean_arrival {clock} {
  if {$clock ni $::asked} { lappend ::asked $clock }
  return [list -clock $clock]
}
read_sdc $staged
file delete $staged
if {![llength $asked]} {
  error "sdc: $constraints asks for no reference pin"
}
set_propagated_clock [all_clocks]

# Reference pins
# A register's latency is midway between the early and late arrival of its
# active clock edge. The mean at each corner counts the clock's registers of
# either edge, and leaves out macros and clock gates, which are no sinks of
# the tree. The reference is the rising-edge register whose early and late
# arrivals lie nearest their means over the corners, the first by name among
# equals. A -max delay counts from the pin's late arrival and a -min delay from
# its early one, and behind the register clock gates of 2.1 two registers with
# the same midway latency differed by 1 ps in their late arrival.
# The register farthest from the mean is recorded too, as a bad reference for
# the check's failure run.
proc latency {pin clock mark corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} $clock [string map {^ \\^} $mark]]
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} { return "" }
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      set edge [lindex [[lindex [get_clocks $clock] 0] waveform] [expr {$mark eq "^" ? 0 : 1}]]
      set offset [sta::time_sta_ui $edge]
      return [list [expr {($early + $late) / 2.0 - $offset}] [expr {$early - $offset}] [expr {$late - $offset}]]
    }
  }
  return ""
}

set chosen {}
set record [open $out_dir/$mode.reference w]
puts $record [join {kind clock pin corner latency_ps mean_ps offset_ps} \t]
foreach clock $asked {
  set latencies {}
  foreach {option mark} {-rise_clock ^ -fall_clock v} {
    foreach pin [all_registers $option $clock -clock_pins] {
      set cell [$pin instance]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
      set name [get_full_name $pin]
      foreach corner $corners {
        set time [latency $pin $clock $mark $corner]
        if {$time ne ""} { dict set latencies $name $corner $time }
      }
    }
  }
  set candidates [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] { get_full_name $pin }]
  set latencies [dict filter $latencies script {name times} { expr {[dict size $times] == [llength $corners]} }]
  set means {}
  foreach corner $corners {
    foreach part {0 1 2} {
      set sum 0.0
      dict for {name times} $latencies { set sum [expr {$sum + [lindex [dict get $times $corner] $part]}] }
      dict set means $corner $part [expr {$sum / [dict size $latencies]}]
    }
  }
  set ranked {}
  foreach name [lsort $candidates] {
    if {![dict exists $latencies $name]} continue
    lappend ranked $name [tcl::mathfunc::max {*}[concat {*}[lmap corner $corners {
      list [expr {abs([lindex [dict get $latencies $name $corner] 1] - [dict get $means $corner 1])}] \
        [expr {abs([lindex [dict get $latencies $name $corner] 2] - [dict get $means $corner 2])}]
    }]]]
  }
  if {![llength $ranked]} {
    error "sdc: no rising-edge register of $clock has a propagated clock"
  }
  set ranked [lsort -real -stride 2 -index 1 $ranked]
  dict set chosen $clock [lindex $ranked 0]

  foreach {kind name} [list chosen [lindex $ranked 0] farthest [lindex $ranked end-1]] {
    set offsets {}
    foreach corner $corners {
      set time [lindex [dict get $latencies $name $corner] 0]
      set mean [dict get $means $corner 0]
      lappend offsets [format %+.3f [expr {$time - $mean}]]
      puts $record [join [list $kind $clock $name $corner [format %.3f $time] [format %.3f $mean] [lindex $offsets end]] \t]
    }
    puts "sdc: $mode $clock $kind $name, [join $offsets /] ps from the mean of [dict size $latencies] registers at [join $corners /]"
  }
}
close $record

# Write the constraints
# The source line and the at_mean_arrival lines go, and each use of their
# words gets the clock and pin written out.
set words {}
set out {}
lappend out "# Generated by flow/handoff/sdc.tcl from $constraints; edit that file instead"
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*source\s+\S+\s*$} $line]} {
    if {[string trim [lindex $lines $index+1]] eq ""} { incr index }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    dict set words $name $clock
    continue
  }
  set uses [regexp -all -indices -inline {\{\*\}(?:\[at_mean_arrival\s+(\w+)\]|\$(\w+))} $line]
  foreach {variable call use} [lreverse $uses] {
    if {[lindex $call 0] >= 0} {
      set clock [string range $line {*}$call]
    } elseif {[dict exists $words [string range $line {*}$variable]]} {
      set clock [dict get $words [string range $line {*}$variable]]
    } else {
      continue
    }
    set reference [format {-clock %s -reference_pin [get_pins {%s}]} $clock [dict get $chosen $clock]]
    set line [string replace $line {*}$use $reference]
  }
  lappend out $line
}
set text [join $out \n]\n

# Nothing of the helper may be left. A source in a comment is plain English.
foreach line $out {
  if {[regexp {at_mean_arrival|mean_clock_arrival} $line]
      || [regexp [format {\$(%s)\M} [join [dict keys $words] |]] $line]
      || (![regexp {^\s*#} $line] && [regexp {(^|[\s;\[])source\s} $line])} {
    error "sdc: the written constraints still call the helper: $line"
  }
}

set file [open $out_dir/$mode.sdc w]
puts -nonewline $file $text
close $file
puts "sdc: $out_dir/$mode.sdc from $constraints"
