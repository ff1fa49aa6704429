# Repair and legal placement

source [file join [file dirname [info script]] setup.tcl]
read_stage scan_stitch

set reports $results_dir/reports
file mkdir $reports

# The spares stage already gave each constant load a tie cell. The scan stitch
# then took the scan-out buffers off theirs, and the repair run again removes
# those ties, which drive nothing.
repair_logic_ties

# A buffer at every port that switches. The test inputs are under case
# analysis in the functional mode, which buffer_ports passes over, so they get
# theirs one by one.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {test_mode scan_en} {
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Timing-driven placement leaves trst_n on a single buffer, which buffer_ports
# takes for a port buffer. The repairs behind the clock tree removed that
# buffer and hung a dozen TAP clears straight on the port, so trst_n gets a
# port buffer of its own that the repairs must keep.
set trst_buffer [insert_buffer -net [get_nets -of_objects [get_ports trst_n]] -buffer_cell BUFx4_ASAP7_75t_L \
  -buffer_name trst_n_port_buffer -net_name trst_n_buffered]
set_dont_touch $trst_buffer

# buffer_ports also takes a buffer that timing-driven placement left on a port
# for its port buffer, and the setup repair of the gated netlist removed three
# of those (fetch_req_valid, upd_valid, upd_redirect) and put the port straight
# on logic. Every port buffer is kept through the repairs.
set port_buffers {}
foreach port [get_ports *] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net -filter [expr {[get_property $port direction] eq "input" ? "direction == input" : "direction == output"}]]
  if {[llength $pins] == 1 && [string match BUF* [get_property [get_cells -of_objects $pins] ref_name]]} {
    lappend port_buffers [get_cells -of_objects $pins]
  }
}
set_dont_touch $port_buffers
puts "detail_place: [llength $port_buffers] port buffers kept through the repairs"

estimate_parasitics -placement
repair_design

# Setup repair keeps 15 ps in hand for the clock tree, which may leave a register up to half its
# 30 ps skew bound early against the mean arrival that the port budgets count from. The repair adds
# its own allowance for the wires to come. Hold waits for the built tree.
# The scan_en tree is held at 0 in this mode, yet the setup repair rebuilt a fifth of it with
# inverter pairs, which a scan check that follows buffers cannot trace. The tree's nets are kept
# out of the repair and handed back to the later repairs after it.
set scan_en_tree {}
set frontier [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend scan_en_tree [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend frontier [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set_dont_touch [get_nets $scan_en_tree]
repair_timing -setup -setup_margin 15
unset_dont_touch [get_nets $scan_en_tree]
puts "detail_place: [llength $scan_en_tree] scan_en tree nets kept out of the setup repair"

detailed_placement
improve_placement
optimize_mirroring

# Moves in the improvement can leave a few slews over the limit again
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/detail_place_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $reports/detail_place_hold.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_figures detail_place

save_stage detail_place
