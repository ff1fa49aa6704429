# Global placement

source [file join [file dirname [info script]] setup.tcl]
read_stage scan_swap

set block [ord::get_db_block]
set reports $results_dir/reports
file mkdir $reports

# Macros: fixed, on the grid, inside the core and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "place: macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "place: macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on its net, and both nets in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "place: $open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Endpoints: every one timed
set unconstrained [unconstrained_endpoints]
if {[llength $unconstrained]} {
  error "place: [llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

# Timing-driven placement. The macro clock pins lead the registers by the
# figure in the flow's own constraints, as the clock tree will build them.
# The logic takes about a third of the area beside the macros. At a density
# target of 0.60 the placer packed the history logic into one block at that
# density and left the west of the core empty, and global routing ran over
# capacity inside the block. At 0.45 the block spreads.
global_placement -timing_driven -routability_driven -density 0.45

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/place_paths.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

save_stage place
