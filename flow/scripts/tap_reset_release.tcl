# Recovery or removal at the reset pin of every TAP BIST result flop, on a sign-off run's timing session
#   SIGNOFF_DIR, MODE, CORNER  as for signoff_session.tcl
#   RELEASE_CHECK              recovery or removal
#   RELEASE_CUT                set for the report's bad input: the removal check into those pins is cut
# A result flop whose reset pin no timed path reaches, or whose release does not start at the reset
# synchronizer's output stage, fails the report. Slacks are in the SDC's ps.

set report_name tap_reset_release
source [file join [file dirname [info script]] signoff_session.tcl]
set check $::env(RELEASE_CHECK)
set side [expr {$check eq "recovery" ? "max" : "min"}]
set release_stage {u_tap.u_result_reset_sync.rst_n*}

# result flops and their reset pins
set pins {}
foreach pattern {u_tap.done_seen* u_tap.done_taken* u_tap.fail_result*} {
  set flops [get_cells -quiet -filter "ref_name =~ *DFF*" $pattern]
  if {![llength $flops]} {
    puts "tap_reset_release: FAIL, no flop matches $pattern"
    exit 1
  }
  foreach flop $flops {
    set pin [get_pins -quiet [get_full_name $flop]/RESETN]
    if {![llength $pin]} {
      puts "tap_reset_release: FAIL, [get_full_name $flop] has no RESETN pin"
      exit 1
    }
    lappend pins $pin
  }
}
if {[info exists ::env(RELEASE_CUT)]} {
  set_false_path -hold -to $pins
}

set rows {}
set failures {}
foreach pin $pins {
  set name [get_full_name $pin]
  set paths [find_timing_paths -path_delay $side -to $pin -group_path_count 1]
  if {![llength $paths]} {
    lappend failures "$name has no timed $check path"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} {
    lappend failures "$name has no timed $check path"
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  if {![string match $release_stage $start]} {
    lappend failures "$name is released from $start"
    continue
  }
  lappend rows [list $name [expr {double($slack)}] $start]
}

foreach row [lsort -real -index 1 $rows] {
  lassign $row name slack start
  puts [format "release  %-40s %+10.1f  %s" $name $slack $start]
}
if {[llength $failures]} {
  puts "tap_reset_release: FAIL, [llength $failures] of [llength $pins] result flops: [join [lrange $failures 0 2] {; }]"
  exit 1
}
set worst [lindex [lsort -real -index 1 $rows] 0]
puts [format "tap_reset_release: %s %s %s, %d result flops, worst %+.1f ps at %s from %s" \
  $mode $corner $check [llength $rows] [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
if {[lindex $worst 1] < 0} {
  puts "tap_reset_release: FAIL, a result flop misses its $check check"
  exit 1
}
puts "tap_reset_release: PASS, [llength $rows] result flops released from the synchronizer, timed in $mode at $corner for $check"
