# Setup or hold slack at the enable pin of every clock gate, on a sign-off run's timing session
#   SIGNOFF_DIR, MODE, CORNER  as for signoff_session.tcl
#   GATE_CHECK                 setup or hold
#   GATE_UNTIMED               a gate whose enable arcs are disabled, for the report's bad input
# An enable pin that no timed path reaches fails the report. Slacks are in the SDC's ps.

set report_name gate_enables
source [file join [file dirname [info script]] signoff_session.tcl]
set check $::env(GATE_CHECK)
set side [expr {$check eq "setup" ? "max" : "min"}]
if {[info exists ::env(GATE_UNTIMED)]} {
  set_disable_timing [get_cells $::env(GATE_UNTIMED)] -from CLK -to ENA
  set_disable_timing [get_pins $::env(GATE_UNTIMED)/ENA]
}

set rows {}
set untimed {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  set kind [expr {[regexp {u_(read|write|clock)_gate\.u_icg$} $name] ? "macro" : "register"}]
  set pin [get_pins $name/ENA]
  set paths [find_timing_paths -path_delay $side -to $pin -group_path_count 1]
  if {![llength $paths]} {
    lappend untimed $name
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} {
    lappend untimed $name
    continue
  }
  lappend rows [list $kind $name [expr {double($slack)}] [get_full_name [get_property $path startpoint]]]
}

# Worst of each kind, then every gate by its slack
foreach kind {register macro} {
  set kind_rows [lsearch -all -inline -index 0 $rows $kind]
  if {![llength $kind_rows]} {
    continue
  }
  set sorted [lsort -real -index 2 $kind_rows]
  lassign [lindex $sorted 0] -> worst_name worst_slack worst_start
  puts [format "gate_enables: %s %s %s, %d %s gates, worst %+.1f ps at %s from %s" \
    $mode $corner $check [llength $kind_rows] $kind $worst_slack $worst_name $worst_start]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row kind name slack start
  puts [format "gate  %-8s %-46s %+8.1f  %s" $kind $name $slack $start]
}

if {[llength $untimed]} {
  puts "gate_enables: FAIL, [llength $untimed] enables with no timed path: [join [lrange $untimed 0 4] {, }]"
  exit 1
}
if {![llength $rows]} {
  puts "gate_enables: FAIL, no clock gate found"
  exit 1
}
if {[tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]] < 0} {
  puts "gate_enables: FAIL, an enable misses its $check check"
  exit 1
}
puts "gate_enables: PASS, [llength $rows] enables timed in $mode at $corner for $check"
