# Setup paths of a sign-off run, one per listed endpoint, for comparing two layouts
#   SIGNOFF_DIR  the sign-off run's output folder (layout, parasitics, timing)
#   ENDPOINTS    a file with one endpoint pin or port a line
#   MODE, CORNER the timing view, func and SS unless set
#   REPORT       the path report to write
#   VIEWS_DIR    where to find the macro views if the run's paths are gone

set report_name worst_paths
source [file join [file dirname [info script]] signoff_session.tcl]

# one path to each endpoint
set channel [open $::env(ENDPOINTS)]
set endpoints [split [string trim [read $channel]] \n]
close $channel
set report $::env(REPORT)
close [open $report w]
foreach endpoint $endpoints {
  set pins [get_pins -quiet $endpoint]
  if {![llength $pins]} {
    set pins [get_ports -quiet $endpoint]
  }
  set channel [open $report a]
  if {![llength $pins]} {
    puts $channel "endpoint $endpoint: not found"
    close $channel
    continue
  }
  puts $channel "endpoint $endpoint"
  close $channel
  sta::redirect_file_append_begin $report
  report_checks -path_delay max -to $pins -format full_clock_expanded -fields {input_pins fanout} -digits 4
  sta::redirect_file_end
}
puts "worst_paths: [llength $endpoints] endpoints reported in $::env(REPORT)"
