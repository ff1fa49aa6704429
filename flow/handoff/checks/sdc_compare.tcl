# Hand-off slacks against the sign-off run's, mode by mode and corner by corner

package require json

lassign $argv report_file check_dir modes corners tolerance netlist signoff_netlist
set processes {slow SS typical TT fast FF}
set items {setup hold output_setup output_hold recovery removal}
set required {setup hold output_setup output_hold}

proc row {mode process item signoff handoff difference verdict} {
  puts [format "sdc_check: %-8s %-3s %-17s %12s %12s %10s  %s" $mode $process $item $signoff $handoff $difference $verdict]
}

foreach input [list $report_file $netlist $signoff_netlist] {
  if {![file isfile $input]} {
    puts "sdc_check: $input is missing  FAIL"
    puts "sdc_check: FAIL, cannot run"
    exit 1
  }
}

# Same netlist
# The sign-off run must have timed this netlist, or the slacks of another
# layout would be compared. Instances and their cells are compared, since
# the two netlist writers order wires and pins differently.
proc instances {netlist} {
  set file [open $netlist]
  set found [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s+\(} [read $file]]
  close $file
  set pairs {}
  foreach {- cell name} $found {
    if {$cell ne "module"} { lappend pairs "$cell $name" }
  }
  return [lsort $pairs]
}
set ours [instances $netlist]
set theirs [instances $signoff_netlist]
set other_netlist [expr {$ours ne $theirs}]
if {$other_netlist} {
  set unmatched [llength [lmap pair $ours { if {[lsearch -sorted -exact $theirs $pair] >= 0} continue; set pair }]]
  puts "sdc_check: $netlist has [llength $ours] instances, $unmatched of them not in $signoff_netlist ([llength $theirs]), the netlist that sign-off timed  FAIL"
} else {
  puts "sdc_check: $netlist has the [llength $ours] instances of $signoff_netlist, the netlist that sign-off timed"
}

set file [open $report_file]
set report [json::json2dict [read $file]]
close $file

# Sign-off items, such as setup/func/SS, in ns
set signoff {}
if {[catch {dict get $report checks slack items} entries]} {
  puts "sdc_check: $report_file has no checks.slack.items  FAIL"
  puts "sdc_check: FAIL, cannot run"
  exit 1
}
foreach entry $entries {
  set name [dict get $entry name]
  if {[llength [split $name /]] != 3 || [lindex [split $name /] 0] ni $items} continue
  if {![regexp {^(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns} [dict get $entry text] -> slack]} {
    puts "sdc_check: $name cannot be read from \"[dict get $entry text]\"  FAIL"
    puts "sdc_check: FAIL, an unparsed sign-off item"
    exit 1
  }
  dict set signoff $name $slack
}

set compared 0
set differing 0
set missing 0
set pins 0
set moved 0
set stopped 0
set unread 0
row mode corner item sign-off hand-off "diff ps" ""
foreach mode $modes {
  foreach corner $corners {
    set process [dict get $processes $corner]
    set result_file $check_dir/${mode}_$corner.tsv
    if {![file isfile $result_file]} {
      puts "sdc_check: $mode $process: no result, see $check_dir/${mode}_$corner.log  FAIL"
      incr stopped
      continue
    }
    set handoff {}
    set references {}
    set file [open $result_file]
    foreach line [split [string trim [read $file]] \n] {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        slack { dict set handoff [lindex $fields 1] [lindex $fields 2] }
        reference { dict set references [lindex $fields 1] [lrange $fields 2 end] }
        default {
          puts "sdc_check: $result_file: cannot read \"$line\"  FAIL"
          incr unread
        }
      }
    }
    close $file

    foreach item $items {
      set name $item/$mode/$process
      set here [dict exists $handoff $item]
      set there [dict exists $signoff $name]
      if {!$here && !$there && $item ni $required} continue
      if {!$here || !$there} {
        row $mode $process $item [expr {$there ? [dict get $signoff $name] : "missing"}] \
          [expr {$here ? [format %.6f [dict get $handoff $item]] : "missing"}] - FAIL
        incr missing
        continue
      }
      set difference [expr {([dict get $handoff $item] - [dict get $signoff $name]) * 1000.0}]
      set verdict [expr {abs($difference) <= $tolerance ? "" : "FAIL"}]
      row $mode $process $item [dict get $signoff $name] [format %.6f [dict get $handoff $item]] \
        [format %+.3f $difference] $verdict
      incr compared
      if {$verdict ne ""} { incr differing }
    }

    # The hand-off reference pin against the one sign-off chose at this corner
    dict for {clock found} $references {
      lassign $found here there pin signoff_pin
      set difference [expr {$here - $there}]
      set verdict [expr {abs($difference) <= $tolerance ? "" : "FAIL"}]
      row $mode $process "$clock pin" [format "%.3f ps" $there] [format "%.3f ps" $here] [format %+.3f $difference] $verdict
      if {$verdict ne ""} {
        puts "sdc_check: $mode $process: $clock reference $pin arrives [format %+.3f $difference] ps from sign-off's $signoff_pin  FAIL"
        incr moved
      }
      incr pins
    }
  }
}

set runs [expr {[llength $modes] * [llength $corners]}]
if {$other_netlist || $stopped || $unread || $missing || $differing || $moved} {
  set faults {}
  if {$other_netlist} { lappend faults "sign-off timed another netlist" }
  if {$stopped} { lappend faults "$stopped of $runs sessions gave no result" }
  if {$unread} { lappend faults "$unread result lines unread" }
  if {$missing} { lappend faults "$missing slacks missing on one side" }
  if {$differing} { lappend faults "$differing of $compared slacks more than $tolerance ps from sign-off" }
  if {$moved} { lappend faults "$moved of $pins reference pins more than $tolerance ps from sign-off's" }
  puts "sdc_check: FAIL, [join $faults {, }]"
  exit 1
}
puts "sdc_check: PASS, $compared slacks and $pins reference pins of [llength $modes] modes at [llength $corners] corners within $tolerance ps of sign-off"
