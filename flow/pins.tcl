# Pins by edge, in the order of pin_order.tcl

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pin_order.tcl]
read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# Every port exactly once
set listed {}
foreach edge {north east west south} {
  foreach name [expand_pin_order $pin_order($edge)] {
    if {[dict exists $listed $name]} {
      error "pins: $name is listed twice"
    }
    dict set listed $name $edge
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    error "pins: port [$bterm getName] has no edge"
  }
  dict unset listed [$bterm getName]
}
if {[dict size $listed]} {
  error "pins: listed but not ports: [dict keys $listed]"
}

# The row of table macros closes the lower part of the east and west edges,
# so side pins start above it. Corners stay clear.
set row_top 0
set row_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    set row_top [expr {max($row_top, double([$box yMax]) / $dbu)}]
    lappend row_macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set corner 2.0

proc spread {names layer first last fixed horizontal} {
  set count [llength $names]
  set step [expr {($last - $first) / $count}]
  set position [expr {$first + $step / 2}]
  foreach name $names {
    if {$horizontal} {
      set location [list $position $fixed]
    } else {
      set location [list $fixed $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

spread [expand_pin_order $pin_order(north)] M5 $corner [expr {$die_ux - $corner}] $die_uy 1
spread [expand_pin_order $pin_order(east)] M4 [expr {$row_top + $corner}] [expr {$die_uy - $corner}] $die_ux 0
spread [expand_pin_order $pin_order(west)] M4 [expr {$row_top + $corner}] [expr {$die_uy - $corner}] 0 0

# Clock and reset enter the channel nearest the middle of the south edge
set row_macros [lsort -real -index 0 $row_macros]
set middle [expr {$die_ux / 2}]
set best ""
for {set i 1} {$i < [llength $row_macros]} {incr i} {
  set gap_lx [lindex $row_macros [expr {$i - 1}] 1]
  set gap_ux [lindex $row_macros $i 0]
  if {$gap_ux - $gap_lx < 2.0} {
    continue
  }
  set centre [expr {($gap_lx + $gap_ux) / 2}]
  if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} {
    set best $centre
  }
}
spread [expand_pin_order $pin_order(south)] M5 [expr {$best - 1.0}] [expr {$best + 1.0}] 0 1

save_stage pins
