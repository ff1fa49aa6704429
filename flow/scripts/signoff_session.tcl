# A timing session as a sign-off run had it, for the report scripts that read such a run
#   SIGNOFF_DIR  the sign-off run's output folder (layout, parasitics, timing)
#   MODE, CORNER the timing view, func and SS unless set
#   VIEWS_DIR    where to find the macro views if the run's paths are gone
# The caller sets report_name, the word its errors begin with.

set signoff_dir $::env(SIGNOFF_DIR)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set view $signoff_dir/timing/$mode/$corner

# libraries as sign-off read them
set channel [open $view/sta.tcl]
set script [read $channel]
close $channel
if {![regexp {set ::so::libs \[list ([^\]]+)\]} $script -> library_list]} {
  error "$report_name: no library list in $view/sta.tcl"
}
if {![regexp {set ::so::sdc \[list ([^\]]+)\]} $script -> sdc_list]} {
  error "$report_name: no constraint list in $view/sta.tcl"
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
