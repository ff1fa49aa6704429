# Outline of a level derived from its synthesized netlist, with every flop at its scan twin's area

source [file join [file dirname [info script]] setup.tcl]
read_stage netlist

lassign [placed_areas] cell_area macro_area

# Core at the starting utilization and aspect ratio, on whole sites and rows, inside the margin
set utilization 0.53
set aspect 1.6
set site_width 0.054
set row_height 0.27
set margin 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}

set out [open $::env(OUTLINE_FILE) w]
puts $out "# Outline written by flow/outline.tcl (make outline) from $::env(NETLIST); do not edit."
puts $out "# Areas in um2, lengths in um. The floorplan reads the die."
puts $out [format "cells %.1f" $cell_area]
puts $out [format "macros %d %.1f" $macro_count $macro_area]
puts $out [format "placed %.1f" [expr {$cell_area + $macro_area}]]
puts $out [format "utilization %.2f" $utilization]
puts $out [format "core_area %.1f" $core_area]
puts $out [format "core %.3f %.3f" $core_width $core_height]
puts $out [format "die %.3f %.3f" $die_width $die_height]
close $out
puts [format "outline: cells %.1f um2, %d macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2)" \
  $cell_area $macro_count $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]
