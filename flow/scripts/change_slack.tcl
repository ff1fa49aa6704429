# Worst setup and hold slack of the paths through each pin of a metal change, from a sign-off run
#   SIGNOFF_DIR  the sign-off run's output folder (layout, parasitics, timing)
#   PINS         a file with one pin a line
#   MODE, CORNER the timing view, func and SS unless set
#   REPORT       the table to write: pin, side, slack in ps, endpoint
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
  error "change_slack: no library list in $view/sta.tcl"
}
if {![regexp {set ::so::sdc \[list ([^\]]+)\]} $script -> sdc_list]} {
  error "change_slack: no constraint list in $view/sta.tcl"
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
