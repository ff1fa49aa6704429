# Clock trees, the macro clock branch, and repair behind the tree

source [file join [file dirname [info script]] setup.tcl]
read_stage detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set reports $results_dir/reports
file mkdir $reports

# Macro clock gates
# The gates in the RAM wrappers drive nothing but macro clock pins. The tree
# builder would put those pins on a macro tree of its own, so the gates leave
# the clock before the tree is built and join a branch of their own after it.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] && [llength [lsearch -all -inline -not [lmap iterm $loads {[[$iterm getInst] getMaster] isBlock}] 1]] == 0} {
    lappend macro_gates $inst
  }
}
if {![llength $macro_gates]} {
  error "cts: no clock gate in front of a macro"
}
set gate_clock_net [[[lindex $macro_gates 0] findITerm CLK] getNet]
foreach gate $macro_gates {
  if {[[$gate findITerm CLK] getNet] ne $gate_clock_net} {
    error "cts: the macro clock gates are not all on one clock net"
  }
  [$gate findITerm CLK] disconnect
}
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64 || ref_name == fakeram7_64x256" *]
unset_clock_latency [get_pins -of_objects $macros -filter "is_clock"]
unset_clock_latency [get_pins -of_objects [get_cells [lmap gate $macro_gates {$gate getName}]] -filter "is_clock"]
puts "cts: [llength $macro_gates] macro clock gates taken off [$gate_clock_net getName]"

# Register trees. CTS_ARGS carries the tree builder's own limits, such as a
# bound on skew, from the tool settings.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis {*}$cts_args \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Macro clock branch
# The branch leaves the clock port ahead of the register tree. A root buffer
# at the port feeds one buffer for each channel, and each buffer feeds the
# gates of the channel's macros. The gates are sized up to drive the 25 fF of
# a macro clock pin with a sharp edge.
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMax] / double($dbu) + 1.0}]
set register_root_pins [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]

set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set gate_pins {}
foreach gate $macro_gates {
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $port_net
  lappend gate_pins [get_pins "[$gate getName]/CLK"]
}
set branch_root [insert_buffer -load_pins $gate_pins -buffer_cell BUFx16f_ASAP7_75t_L \
  -buffer_name macro_clock_root -net_name macro_clock -location [list $port_x $port_y]]

# Gates within 12 um of the first of a group share its buffer
set places {}
foreach gate $macro_gates {
  set box [$gate getBBox]
  lappend places [list $gate [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set groups {}
set group {}
foreach place [lsort -real -index 1 $places] {
  if {[llength $group] && [lindex $place 1] - [lindex $group 0 1] > 12.0} {
    lappend groups $group
    set group {}
  }
  lappend group $place
}
lappend groups $group
set branch_cells [list $branch_root]
set index 0
foreach group $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $group {
    set sum_x [expr {$sum_x + [lindex $place 1]}]
    set sum_y [expr {$sum_y + [lindex $place 2]}]
  }
  set count [llength $group]
  lappend branch_cells [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
    -load_pins [lmap place $group {get_pins "[[lindex $place 0] getName]/CLK"}] \
    -buffer_name macro_clock_channel_$index -net_name macro_clock_channel_$index \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  incr index
}
puts "cts: macro clock branch with [llength $groups] channel buffers"

# Register tree delay
# The branch is as deep as the register tree, so the register tree starts
# behind a few delay buffers at the port until every macro leads its
# launching registers by the target at the fast corner.
set lead_target 50.0
set launchers [macro_clock_launchers]
proc fast_leads {} {
  global launchers
  estimate_parasitics -placement
  set leads {}
  foreach {clock_pin registers} $launchers {
    lappend leads [macro_clock_lead $clock_pin $registers fast]
  }
  return $leads
}
set delay_cells {}
set leads [fast_leads]
while {[tcl::mathfunc::min {*}$leads] < $lead_target} {
  if {[llength $delay_cells] == 8} {
    puts "cts: eight delay buffers leave a lead of [format %.1f [tcl::mathfunc::min {*}$leads]] ps"
    break
  }
  set stage [llength $delay_cells]
  set delay [insert_buffer -load_pins $register_root_pins -buffer_cell BUFx4f_ASAP7_75t_L \
    -buffer_name register_clock_delay_$stage -net_name register_clock_$stage -location [list $port_x $port_y]]
  lappend delay_cells $delay
  set register_root_pins [get_pins -of_objects $delay -filter "direction == input"]
  set leads [fast_leads]
}
puts [format "cts: %d delay buffers, fast-corner lead %.1f to %.1f ps" [llength $delay_cells] \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# Shift mode times port_clk together with core_clk, so the port_clk tree
# starts behind delay buffers too, until its registers see the edge about when
# the core_clk registers do at the slow corner.
set core_pins [register_clock_pins core_clk]
set port_pins [register_clock_pins port_clk]
set port_clock_net [[$block findBTerm port_clk] getNet]
set port_box [[$block findBTerm port_clk] getBBox]
set port_clock_place [list [expr {[$port_box xMax] / double($dbu) + 1.0}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]
set port_root_pins [get_pins -of_objects [get_nets [$port_clock_net getName]] -filter "direction == input"]
set port_delay_cells {}
estimate_parasitics -placement
set gap [expr {[mean_arrival $core_pins slow] - [mean_arrival $port_pins slow]}]
while {$gap > 10.0 && [llength $port_delay_cells] < 16} {
  set stage [llength $port_delay_cells]
  set delay [insert_buffer -load_pins $port_root_pins -buffer_cell BUFx4f_ASAP7_75t_L \
    -buffer_name port_clock_delay_$stage -net_name port_clock_$stage -location $port_clock_place]
  lappend port_delay_cells $delay
  set port_root_pins [get_pins -of_objects $delay -filter "direction == input"]
  estimate_parasitics -placement
  set gap [expr {[mean_arrival $core_pins slow] - [mean_arrival $port_pins slow]}]
}
puts [format "cts: %d delay buffers on port_clk, %.1f ps behind core_clk at the slow corner and %.1f ps at the fast one" \
  [llength $port_delay_cells] $gap [expr {[mean_arrival $core_pins fast] - [mean_arrival $port_pins fast]}]]

# The branch, the delays and the gates keep their cells through the repairs
set_dont_touch [concat $branch_cells $delay_cells $port_delay_cells [lmap gate $macro_gates {get_cells [$gate getName]}]]
pad_history_selection
detailed_placement
audit_spares "the clock tree"

# Timing behind the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# The scan enable tree is under case analysis here, so the repairs would take it apart
set_dont_touch [get_cells {scan_en_*}]

# Setup at the slow corner, then hold at the fast one
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
pad_history_selection
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/cts_hold.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_figures cts

save_stage cts
