# Setup paths of a sign-off run, one per listed endpoint, for comparing two layouts
#   SIGNOFF_DIR  the sign-off run's output folder (layout, parasitics, timing)
#   ENDPOINTS    a file with one endpoint pin or port a line
#   MODE, CORNER the timing view, func and SS unless set
#   REPORT       the path report to write
#   VIEWS_DIR    where to find the macro views if the run's paths are gone

set signoff_dir $::env(SIGNOFF_DIR)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set view $signoff_dir/timing/$mode/$corner

# libraries as sign-off read them
set channel [open $view/sta.tcl]
set script [read $channel]
close $channel
if {![regexp {set ::so::libs \[list ([^\]]+)\]} $script -> library_list]} {
  error "worst_paths: no library list in $view/sta.tcl"
}
if {![regexp {set ::so::sdc \[list ([^\]]+)\]} $script -> sdc_list]} {
  error "worst_paths: no constraint list in $view/sta.tcl"
}
# The macro views lie in the build folder of the run, which may have moved since
foreach library $library_list {
  if {![file exists $library] && [info exists ::env(VIEWS_DIR)]} {
    set library [file join $::env(VIEWS_DIR) [file tail $library]]
  }
  read_liberty $library
}
read_db $signoff_dir/layout/final.odb

# The wires go in before the constraints too, since the reference pin of the port budgets is
# chosen from the clock arrivals when the constraints are read.
read_spef $signoff_dir/parasitics/$corner.spef

# constraints behind the built tree, then the extracted wires
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
foreach sdc $sdc_list {
  source [file join [pwd] constraints [file tail $sdc]]
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $signoff_dir/parasitics/$corner.spef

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
