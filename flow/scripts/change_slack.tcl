# Worst setup and hold slack of the paths through each pin of a metal change, from a sign-off run
#   SIGNOFF_DIR  the sign-off run's output folder (layout, parasitics, timing)
#   PINS         a file with one pin a line
#   MODE, CORNER the timing view, func and SS unless set
#   REPORT       the table to write: pin, side, slack in ps, endpoint
#   VIEWS_DIR    where to find the macro views if the run's paths are gone

set report_name change_slack
source [file join [file dirname [info script]] signoff_session.tcl]

# worst path through each pin, setup and hold
set channel [open $::env(PINS)]
set pins [split [string trim [read $channel]] \n]
close $channel
set report [open $::env(REPORT) w]
foreach pin_name $pins {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    error "change_slack: $pin_name is not in the layout"
  }
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts $report "$pin_name\t$side\t-\tno timed path"
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    puts $report [format "%s\t%s\t%.1f\t%s" $pin_name $side [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]]]
  }
}
close $report
puts "change_slack: [llength $pins] pins in $mode $corner, written to $::env(REPORT)"
