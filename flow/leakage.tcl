# Leakage recovery on the routed design: threshold swaps between twins of one footprint

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage eco
add_test_modes

set block [ord::get_db_block]
set db [ord::get_db]
set reports $results_dir/reports
file mkdir $reports
set scenes {slow fast shift_slow shift_fast capture_slow capture_fast}
set slow_scenes {slow capture_slow}
set fast_scenes {fast shift_fast capture_fast}

# Margins
# A swapped cell keeps 30 ps of setup on every path through it. Sign-off asks
# for 20 ps at SS, and on release 2.0 it read endpoints up to 5.4 ps worse than
# the flow did, and up to 7.8 ps worse once their paths ran through RVT cells.
# 30 ps is also over the 15 ps that the placement repair aims for. Hold keeps
# the layout's 10 ps.
set setup_guard 30
set hold_guard 10

# Each round swaps every candidate whose worst path still has this much setup
# slack, in ps. Steps narrow towards the guard, so that a path loses little in
# one round.
set thresholds {400 300 220 160 120 90 70 55 45 38 34}

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

proc vt_twin {master_name} {
  return [dict get {L R SL L} [vt_of $master_name]]
}

# Cell count and leakage at the slow corner by threshold, taps left out
proc vt_mix {label} {
  set counts {L 0 R 0 SL 0}
  set leakage {L 0.0 R 0.0 SL 0.0}
  set scene [lindex [get_scenes slow] 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    set vt [vt_of $master_name]
    if {$vt eq "" || [string match TAPCELL* $master_name]} {
      continue
    }
    dict incr counts $vt
    set power [sta::instance_power [get_cells [$inst getName]] $scene]
    dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex $power 2]}]
  }
  set total [expr {[dict get $leakage L] + [dict get $leakage R] + [dict get $leakage SL]}]
  foreach {vt name} {R RVT L LVT SL SLVT} {
    puts [format "leakage: %-6s %-4s %6d cells %8.2f uW" $label $name [dict get $counts $vt] [expr {[dict get $leakage $vt] * 1e6}]]
  }
  puts [format "leakage: %-6s all  %6d cells %8.2f uW at SS" $label \
    [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}] [expr {$total * 1e6}]]
  return [list $counts $leakage $total]
}

# Worst setup and hold slack of each scene, in ps
proc scene_slacks {} {
  global scenes
  set slacks {}
  foreach scene $scenes {
    foreach {kind delay} {setup max hold min} {
      set worst 1e30
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      dict set slacks $scene $kind $worst
    }
  }
  return $slacks
}

proc print_slacks {label slacks} {
  dict for {scene values} $slacks {
    puts [format "leakage: %-6s %-13s setup %9.2f ps  hold %8.2f ps" $label $scene \
      [dict get $values setup] [dict get $values hold]]
  }
}

# Worst setup and hold over the output pins of a cell, over every scene
proc cell_slacks {name outputs} {
  set setup 1e30
  set hold 1e30
  foreach pin_name $outputs {
    set pin [get_pins $name/$pin_name]
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $hold} {
      set hold $value
    }
  }
  return [list $setup $hold]
}

# Pins over a slew, capacitance or fanout limit in any scene
proc limit_violators {} {
  global scenes
  set pins {}
  set text [captured "report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {$scenes}"]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

# Clock nets
# Every net that a clock reaches in any mode. Cells with a pin on one are the
# clock network, registers and clock gates among them, and keep their masters.
set clock_nets {}
foreach mode {func shift capture} {
  set_mode $mode
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set driver [net_driver $net]
    set iterm [expr {$driver eq "" ? [lindex $iterms 0] : $driver}]
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [llength [get_property $pin clocks]]} {
      dict set clock_nets [$net getName] 1
    }
  }
}
set_mode func

# Cells that drive or load any pin of a cell on the paths under a slack, as a
# dict of names, from a list of {scene setup|hold limit}. A slower side input
# slows a cell's output slew too, since the timer carries the worst slew of
# all arcs onwards.
proc cells_beside_paths {limits} {
  global design
  set cells {}
  set seen {}
  foreach limit $limits {
    lassign $limit scene kind slack
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $slack \
        -group_path_count 10000 -endpoint_path_count 5] {
      foreach point [get_property $path points] {
        set instance [get_property [get_property $point pin] instance]
        if {$instance eq "" || [get_name $instance] eq $design || [dict exists $seen [get_name $instance]]} {
          continue
        }
        dict set seen [get_name $instance] 1
        foreach net [get_nets -quiet -of_objects [get_pins -of_objects $instance]] {
          foreach pin [get_pins -quiet -of_objects $net] {
            dict set cells [get_name [get_property $pin instance]] 1
          }
        }
      }
    }
  }
  return $cells
}

# Candidates
# The fast RVT library gives HAxp5, XOR2 and XNOR2 non-unate arcs that the slow
# one lacks. The flow's two-corner session passes them by, and sign-off, which
# reads the fast corner alone, times them, so their hold would go unseen here.
proc unseen_at_fast {master_name} {
  foreach pattern {HAxp5_*_R XNOR2*_R XOR2*_R} {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# The paths under the setup guard keep their neighbours as well. Sign-off saw
# such paths lose half a ps to side-input slews, where the flow saw a tenth.
set protected [cells_beside_paths [lmap scene $slow_scenes {list $scene setup $setup_guard}]]

set candidates {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set vt [vt_of $master_name]
  set reason ""
  if {$vt ni {L SL}} {
    continue
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO|DLL|DHL|ICG)} $master_name]} {
    set reason fixed_kind
  } elseif {[string match spare_* $name] || [string match lockup_* $name]} {
    set reason spare_or_lockup
  } elseif {[$inst isDoNotTouch]} {
    set reason dont_touch
  } elseif {[dict exists $protected $name]} {
    set reason beside_late_path
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        set reason clock_net
        break
      }
    }
  }
  if {$reason eq ""} {
    set twin_name [regsub {_(L|SL)$} $master_name _[vt_twin $master_name]]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */$twin_name]]} {
      set reason no_twin
    } elseif {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      set reason other_footprint
    } elseif {[unseen_at_fast $twin_name]} {
      set reason fast_arcs
    }
  }
  if {$reason ne ""} {
    dict incr kept $reason
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [[$iterm getMTerm] getName]
    }
  }
  if {[llength $outputs]} {
    dict set candidates $name [list $master_name $outputs]
  } else {
    dict incr kept no_output
  }
}
puts "leakage: [dict size $candidates] LVT and SLVT cells may change; kept as they are: $kept"

# Starting point
set mix_before [vt_mix before]
set slacks_before [scene_slacks]
print_slacks before $slacks_before
set violators_before [limit_violators]
puts "leakage: [llength $violators_before] pins over a slew, capacitance or fanout limit before"

# The floor of each scene is its guard. A scene already under its guard may
# lose a tenth of a ps and no more: slews ripple on from a swapped cell
# through the side inputs of cells further on, and so reach paths that pass
# no swapped cell nor any cell beside one.
set floors {}
dict for {scene values} $slacks_before {
  foreach {kind guard} [list setup $setup_guard hold $hold_guard] {
    set before [dict get $values $kind]
    dict set floors $scene $kind [expr {$before < $guard ? $before - 0.1 : $guard}]
  }
}

proc scene_problems {slacks} {
  global floors slow_scenes fast_scenes
  set found {}
  foreach scene $slow_scenes {
    if {[dict get $slacks $scene setup] < [dict get $floors $scene setup]} {
      lappend found "$scene setup [dict get $slacks $scene setup]"
    }
  }
  foreach scene $fast_scenes {
    if {[dict get $slacks $scene hold] < [dict get $floors $scene hold]} {
      lappend found "$scene hold [dict get $slacks $scene hold]"
    }
  }
  return $found
}

proc swap {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  if {![$inst swapMaster [[ord::get_db] findMaster $master_name]]} {
    error "leakage: $name cannot take $master_name"
  }
}

# Rounds
# Each round swaps the cells whose worst path has the round's slack or more,
# then times the design again. Swapped cells whose paths fell under a guard
# are taken back half at a time, the smaller gains first, until none is left
# under it. Cells taken back stay as they are in later rounds.
set original {}
dict for {name entry} $candidates {
  dict set original $name [lindex $entry 0]
}
set held {}
set start [clock seconds]
set round 0
foreach threshold $thresholds {
  incr round
  set trial {}
  dict for {name entry} $candidates {
    lassign $entry master_name outputs
    if {[dict exists $held $name] || [vt_of $master_name] eq "R"} {
      continue
    }
    lassign [cell_slacks $name $outputs] setup hold
    if {$setup >= max($threshold, $setup_guard) && $setup < 1e29} {
      set twin_name [regsub {_(L|SL)$} $master_name _[vt_twin $master_name]]
      if {[unseen_at_fast $twin_name]} {
        continue
      }
      # SLVT to LVT saves about six times as much as LVT to RVT
      set gain [expr {[vt_of $master_name] eq "SL" ? 1 : 0}]
      lappend trial [list $name $master_name $twin_name $setup $hold $gain]
    }
  }
  foreach entry $trial {
    lassign $entry name master_name twin_name
    swap $name $twin_name
  }

  set taken_back 0
  set pending $trial
  while {[llength $pending]} {
    set bad {}
    set violators [limit_violators]
    set drivers {}
    foreach pin_name $violators {
      if {$pin_name in $violators_before} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      dict set drivers [get_name [get_property $pin instance]] 1
      set net [get_property $pin net]
      if {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          dict set drivers [get_name [get_property $driver instance]] 1
        }
      }
    }
    foreach entry $pending {
      lassign $entry name master_name twin_name setup hold
      lassign [cell_slacks $name [lindex [dict get $candidates $name] 1]] setup_now hold_now
      if {$setup_now < $setup_guard || $hold_now < min($hold, $hold_guard) || [dict exists $drivers $name]} {
        lappend bad $entry
      }
    }
    if {![llength $bad]} {
      set problems [scene_problems [scene_slacks]]
      if {![llength $problems]} {
        break
      }
      # A scene that was already under its guard lost slack on a path through
      # no swapped cell, by the load of a swapped cell beside it. Those cells
      # are taken back, or the whole round if none is found.
      set beside [cells_beside_paths [lmap problem $problems {
        lassign $problem scene kind
        list $scene $kind [dict get $floors $scene $kind]
      }]]
      set bad [lmap entry $pending {
        if {![dict exists $beside [lindex $entry 0]]} continue
        set entry
      }]
      if {![llength $bad]} {
        puts "leakage: round $round taken back whole: $problems"
        set bad $pending
      }
    }
    set bad [lsort -integer -index 5 [lsort -real -index 3 $bad]]
    set count [expr {[llength $bad] > 1 ? ([llength $bad] + 1) / 2 : 1}]
    foreach entry [lrange $bad 0 [expr {$count - 1}]] {
      lassign $entry name master_name
      swap $name $master_name
      dict set held $name 1
      incr taken_back
    }
    set back [lmap entry [lrange $bad 0 [expr {$count - 1}]] {lindex $entry 0}]
    set pending [lmap entry $pending {
      if {[lindex $entry 0] in $back} continue
      set entry
    }]
  }

  foreach entry $pending {
    lassign $entry name master_name twin_name
    dict set candidates $name [list $twin_name [lindex [dict get $candidates $name] 1]]
  }
  puts [format "leakage: round %2d at %3d ps: %5d swapped, %4d taken back, %4d s" $round $threshold \
    [llength $trial] $taken_back [expr {[clock seconds] - $start}]]
}

# Result
set mix_after [vt_mix after]
set slacks_after [scene_slacks]
print_slacks after $slacks_after
set problems [scene_problems $slacks_after]
if {[llength $problems]} {
  error "leakage: below the floor after the swaps: $problems"
}
set violators_after [limit_violators]
set new_violators [lmap pin $violators_after {
  if {$pin in $violators_before} continue
  set pin
}]
if {[llength $new_violators]} {
  error "leakage: [llength $new_violators] new pins over a limit, first [lindex $new_violators 0]"
}
puts [format "leakage: %.2f uW at SS from %.2f uW (%.1f%% less) in %d s" [expr {[lindex $mix_after 2] * 1e6}] \
  [expr {[lindex $mix_before 2] * 1e6}] [expr {100.0 * (1 - [lindex $mix_after 2] / [lindex $mix_before 2])}] \
  [expr {[clock seconds] - $start}]]

# Every change, with the worst setup and hold of its cell afterwards
set changes [open $reports/leakage_swaps.tsv w]
puts $changes "instance\tbefore\tafter\tsetup_ps\thold_ps"
set changed 0
dict for {name master_name} $original {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master_name} {
    lassign [cell_slacks $name [lindex [dict get $candidates $name] 1]] setup hold
    puts $changes [format "%s\t%s\t%s\t%.2f\t%.2f" $name $master_name $now $setup $hold]
    incr changed
  }
}
close $changes
puts "leakage: $changed cells changed, listed in $reports/leakage_swaps.tsv"

report_figures leakage
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/leakage_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/leakage_hold.rpt

save_stage leakage
