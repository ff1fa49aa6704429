# Timing ECO on the routed design: the last setup and hold misses

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage detail_route
add_test_modes

set block [ord::get_db_block]
set reports $results_dir/reports
file mkdir $reports

# Each cell by name, with its master and place, to find what the repair touched
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Each net by name, with the pins on it
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}

# Hold is repaired to 10 ps or more at the fast corner in every mode, not just
# to zero, because a block's hold reads 4 to 6 ps worse in flat timing at the
# top than alone. The repair aims a little above that.
set hold_target 10
set hold_margin 12

# Loads of the test_mode port buffer that lie far from it. In the functional
# mode test_mode is held low by case analysis, yet the sign-off timer still
# carries the edge of a constant input into the output edge of the gate that
# it enters. The core reset synchronizer's bypass gates stand over 100 um from
# the port buffer at the block's edge, and the 101 ps edge at the end of that
# wire (SS, sign-off timer) slowed the synchronized reset into fetch_req_ready,
# fetch_rsp_valid and upd_ready by 3 ps in flat timing. The layout tool's timer,
# which writes the hand-off timing models, drops that edge, so the models read
# the outputs 3 ps early. The far loads get a repeater of their own beside them.
set repeat_distance 40.0
proc far_loads {port limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set bx [[$buffer getBBox] xCenter]
  set by [[$buffer getBBox] yCenter]
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set distance [expr {(abs([$box xCenter] - $bx) + abs([$box yCenter] - $by)) / double($dbu)}]
    if {$distance > $limit} {
      lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" \
        [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $distance]
    }
  }
  return $loads
}
set test_mode_far [far_loads test_mode $repeat_distance]

set figures [report_figures eco_start]
set setup_miss [expr {[dict get $figures setup_wns] < 0}]
set hold_miss [expr {[dict get $figures hold_worst] < $hold_target}]

if {$setup_miss || $hold_miss || [llength $test_mode_far]} {
  set cells_before [cell_states]
  set nets_before [net_pins]

  # Repairs on the extracted wires. Cells that the repair leaves alone stay
  # where they are, so that only new, moved and resized cells are placed again.
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -setup_margin 5
  }
  if {$setup_miss || $hold_miss} {
    repair_timing -hold -hold_margin $hold_margin
  }

  # The repeater for test_mode's far loads, at their centre, kept through the
  # leakage stage
  if {[llength $test_mode_far]} {
    set x 0.0
    set y 0.0
    foreach load $test_mode_far {
      puts [format "eco: test_mode load %s at %.1f um from its port buffer" [lindex $load 0] [lindex $load 3]]
      set x [expr {$x + [lindex $load 1] / [llength $test_mode_far]}]
      set y [expr {$y + [lindex $load 2] / [llength $test_mode_far]}]
    }
    set repeater [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [lmap load $test_mode_far {lindex $load 0}]] \
      -location [list $x $y] -buffer_name test_mode_repeater -net_name test_mode_repeated]
    set_dont_touch $repeater
    puts "eco: a repeater drives [llength $test_mode_far] test_mode loads"
  }

  set cells_after [cell_states]
  set changed {}
  set locked {}
  dict for {name state} $cells_after {
    set inst [$block findInst $name]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  pad_history_selection
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # New wiring for every net whose pins changed, or whose cells moved or were resized
  set moved [cell_states]
  set touched {}
  dict for {name pins} [net_pins] {
    set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
      set cell [lindex $pin 0]
      if {!$redo && (![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [dict get $moved $cell])} {
        set redo 1
      }
    }
    set net [$block findNet $name]
    if {$redo && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend touched $name
    }
  }
  puts "eco: [llength $changed] cells new or changed, wiring of [llength $touched] nets removed"
  global_route -end_incremental

  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [route_violations $reports/eco_drc.rpt]
  if {$violations} {
    write_db $results_dir/eco_failed.odb
    error "eco: $violations routing violations left, see $reports/eco_drc.rpt"
  }
  load_parasitics
  read_spef -name extracted $results_dir/extracted.spef
} else {
  puts "eco: setup is met and hold has its margin, nothing to change"
}

report_figures eco
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage eco
