# Global routing, and repair on the global routes

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage cts

set reports $results_dir/reports
file mkdir $reports

# A fifth of each layer is kept back for the detailed router's vias and pin
# access. The M7 bands are obstructions and need no adjustment.
set_global_routing_layer_adjustment M2-M7 0.20
file delete -force $reports/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_figures global_route_first

# Repair on the routed estimates, and route what it changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
pad_history_selection
detailed_placement
check_placement -verbose

# The first route's overflow markers stay in the database, and the router
# writes them again into the report of a later route that has none. They are
# removed, so that the report holds this route's overflow alone.
set first_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$first_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $first_markers
}
file delete -force $reports/congestion_repaired.rpt
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt -verbose

# Detailed routing starts only from a global route with no overflow. The
# router writes the report only where an edge is over capacity.
set overflow 0
if {[file exists $reports/congestion_repaired.rpt]} {
  set overflow [route_violations $reports/congestion_repaired.rpt]
}
if {$overflow} {
  write_db $results_dir/global_route_failed.odb
  error "global_route: $overflow gcell edges over capacity, see $reports/congestion_repaired.rpt"
}

estimate_parasitics -global_routing
report_figures global_route
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/global_route_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage global_route
