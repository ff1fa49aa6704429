# M7 tracks kept for the core's routes over the block

source [file join [file dirname [info script]] setup.tcl]
read_stage pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set die [$block getDieArea]

# A third of the tracks, in evenly spaced bands that run the full height of
# the die. A capacity cut would leave no track free end to end, so the bands
# are obstructions. Each band covers whole tracks, edge to edge of the wire.
set band_count 16
set share [expr {1.0 / 3}]

set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set die_lx [$die xMin]
set die_ux [$die xMax]
set inside {}
foreach x $tracks {
  if {$x >= $die_lx && $x <= $die_ux} {
    lappend inside $x
  }
}
set total [llength $inside]
set kept [expr {int(ceil($total * $share))}]
set half_width [expr {[$m7 getWidth] / 2}]
set pitch [expr {double($die_ux - $die_lx) / $band_count}]

set covered 0
for {set band 0} {$band < $band_count} {incr band} {
  set size [expr {($kept - $covered) / ($band_count - $band)}]
  if {($kept - $covered) % ($band_count - $band)} {
    incr size
  }
  set centre [expr {$die_lx + ($band + 0.5) * $pitch}]
  set nearest 0
  for {set i 1} {$i < $total} {incr i} {
    if {abs([lindex $inside $i] - $centre) < abs([lindex $inside $nearest] - $centre)} {
      set nearest $i
    }
  }
  set first [expr {$nearest - $size / 2}]
  set last [expr {$first + $size - 1}]
  set x1 [expr {[lindex $inside $first] - $half_width}]
  set x2 [expr {[lindex $inside $last] + $half_width}]
  odb::dbObstruction_create $block $m7 $x1 [$die yMin] $x2 [$die yMax]
  incr covered $size
}

puts "m7_bands: $covered of $total M7 tracks in $band_count bands"

save_stage m7_bands
