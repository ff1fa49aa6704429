# LEF abstract of the block, with the M7 bands open for the routes over it

set out_dir $::env(HANDOFF_DIR)
read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]

# The kit spaces a wire from an obstruction by the obstruction's own width
# (USEMINSPACING OBS OFF), so the top's router keeps the wide-metal spacing
# from the M7 obstruction, not the minimum.
set spacing [$m7 getSpacing [$die dx] [$die dy]]
set dbu [$block getDefUnits]

# M7 bands, from the routing obstructions that kept the block's router off them
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {![llength $bands]} {
  error "abstract: the layout has no M7 bands"
}

# Every M7 shape of the block, wires, vias and supply straps, as its x span
set spans {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_x [lindex [$shape getViaXY] 0]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            lappend spans [list [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        lappend spans [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m7} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# The abstract opens each band by one spacing more on either side, so that a
# wire of the top on the band's outer track keeps its spacing to the
# obstruction. No metal of the block may lie in that widened band.
set open {}
foreach band $bands {
  lassign $band band_lx band_ux
  set open_lx [expr {$band_lx - $spacing}]
  set open_ux [expr {$band_ux + $spacing}]
  foreach span $spans {
    if {[lindex $span 1] > $open_lx && [lindex $span 0] < $open_ux} {
      error [format "abstract: M7 metal at x %.3f to %.3f um in the band from %.3f um" \
        [expr {double([lindex $span 0]) / $dbu}] [expr {double([lindex $span 1]) / $dbu}] [expr {double($band_lx) / $dbu}]]
    }
  }
  lappend open [list $open_lx $open_ux]
}

# Tracks of the top that run free from the south edge to the north edge
set tracks 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  foreach band $bands {
    if {$x - $half_width >= [lindex $band 0] && $x + $half_width <= [lindex $band 1]} {
      incr tracks
    }
  }
}

# Abstract with every used layer blocked over the die, then M7 blocked only
# between the bands
set full_lef $out_dir/unst_bpu_blocked.lef
write_abstract_lef -bloat_occupied_layers $full_lef
set channel [open $full_lef]
set text [read $channel]
close $channel
file delete $full_lef

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set obs [string first "\n  OBS\n" $text]
set m7_rect {\n    LAYER M7 ;\n\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n(?=\s+(?:LAYER|END))}
if {$obs < 0 || ![regexp -start $obs -indices $m7_rect $text whole]
    || ![regexp -start $obs $m7_rect $text -> lx ly ux uy]
    || $lx != 0 || $ly != 0 || round($ux * $dbu) != [$die xMax] || round($uy * $dbu) != [$die yMax]} {
  error "abstract: the written LEF does not block M7 over the whole die as one rectangle"
}
set rects {}
set from [$die xMin]
foreach gap $open {
  lappend rects "     RECT  [microns $from] [microns [$die yMin]] [microns [lindex $gap 0]] [microns [$die yMax]] ;"
  set from [lindex $gap 1]
}
lappend rects "     RECT  [microns $from] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;"
set text [string replace $text {*}$whole "\n    LAYER M7 ;\n[join $rects \n]\n"]

set channel [open $out_dir/unst_bpu.lef w]
puts -nonewline $channel $text
close $channel
puts "abstract: M7 open in [llength $bands] bands, $tracks of [llength [[$block findTrackGrid $m7] getGridX]] tracks free end to end"
