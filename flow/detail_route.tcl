# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage global_route

set reports $results_dir/reports
file mkdir $reports

# The router writes a file of the violations left after its last iteration
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/detail_route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas, where the kit has rules
if {[check_antennas]} {
  repair_antennas
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/detail_route_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "detail_route: [check_antennas] antenna violations"

# A route with violations is kept aside for a look, and the stage stops
set violations [route_violations $reports/detail_route_drc.rpt]
puts "detail_route: $violations violations"
if {$violations} {
  write_db $results_dir/detail_route_failed.odb
  write_def $results_dir/detail_route_failed.def
  error "detail_route: $violations violations left, see $reports/detail_route_drc.rpt"
}

# Timing on extracted wires
load_parasitics
report_figures detail_route
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/detail_route_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/detail_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage detail_route
