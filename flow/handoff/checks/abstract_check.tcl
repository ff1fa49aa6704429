# LEF abstract of the block against the final layout, then placed and routed over in a small top

set platform_dir $::env(PLATFORM_DIR)
set abstract_lef $::env(ABSTRACT_LEF)
set out_dir $::env(ABSTRACT_OUT)
set check_dir [file dirname [info script]]
file mkdir $out_dir

set failures 0
set items 0
proc item {name passed detail} {
  global failures items
  incr items
  if {!$passed} {
    incr failures
  }
  puts [format "abstract_check: %-16s %s  %s" $name $detail [expr {$passed ? "PASS" : "FAIL"}]]
}

proc finish {} {
  global failures items
  if {$failures} {
    puts "abstract_check: FAIL, $failures of $items items failed"
    exit 1
  }
  puts "abstract_check: PASS, $items items, the abstract matches the layout and places, opens and routes in a top"
  exit 0
}

# Abstract against the DEF, the technology and the kit's tracks
set facts_file $out_dir/facts.txt
file delete $facts_file
set status [catch {
  exec python3 $check_dir/abstract_compare.py --lef $abstract_lef --def $::env(ABSTRACT_DEF) \
    --tech $platform_dir/lef/asap7_tech_1x_201209.lef --tracks $platform_dir/openRoad/make_tracks.tcl \
    --abstract-log $::env(ABSTRACT_LOG) --facts $facts_file --pins $out_dir/pins.txt 2>@1
} compared]
puts $compared
set compared_lines [llength [regexp -all -inline -line {^abstract_check: .*  (?:PASS|FAIL)$} $compared]]
set compared_failures [llength [regexp -all -inline -line {^abstract_check: .*  FAIL$} $compared]]
incr items $compared_lines
incr failures $compared_failures
if {$status && !$compared_failures} {
  item "comparison" 0 "the comparison stopped without a verdict"
}
if {![file exists $facts_file]} {
  finish
}
set channel [open $facts_file]
set facts [dict create {*}[read $channel]]
close $channel
set expected_pins {}
set channel [open $out_dir/pins.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 6} {
    dict set expected_pins [lindex $line 0] [lrange $line 1 end]
  }
}
close $channel

# A fresh database of the kit with the abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $abstract_lef

set db [ord::get_db]
set tech [$db getTech]
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set master [$db findMaster unst_bpu]
if {$master eq "NULL"} {
  item "library" 0 "no macro unst_bpu after reading $abstract_lef"
  finish
}
set width [$master getWidth]
set height [$master getHeight]
set supply 0
foreach mterm [$master getMTerms] {
  incr supply [expr {[$mterm getSigType] in {POWER GROUND}}]
}
item "library" [expr {[$master isBlock] && $width == [dict get $facts width] && $height == [dict get $facts height]
    && [llength [$master getMTerms]] == [dict get $facts signal_pins] + 2 && $supply == 2}] \
  "[$master getType] [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, [llength [$master getMTerms]] pins of which $supply supply, [llength [$master getObstructions]] obstruction rectangles"

# Top with the block placed as drawn and mirrored. The margin is a whole
# number of every layer's track pitch, so that the copy as drawn keeps the
# kit's grid on every layer. The mirrored copy is moved to put its M7 bands
# back on the grid, which leaves its M5 pins off the M5 tracks.
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip abstract_top]
set margin 11520
set track_offset 16
set track_pitch 64
set west_x $margin
set east_x [expr {$west_x + $width + $margin}]
while {($east_x + $width - 2 * $track_offset) % $track_pitch} {
  incr east_x
}
set die [odb::Rect]
$die init 0 0 [expr {$east_x + $width + $margin}] [expr {$height + 2 * $margin}]
$block setDieArea $die
source $platform_dir/openRoad/make_tracks.tcl
set grid_x [[$block findTrackGrid $m7] getGridX]
if {[lindex $grid_x 0] % $track_pitch != $track_offset} {
  item "top tracks" 0 "M7 tracks of the top start at [lindex $grid_x 0], not on the kit's grid"
}

set placements [list u_bpu R0 $west_x u_bpu_mirrored MY $east_x]
foreach {name orient x} $placements {
  place_inst -name $name -cell unst_bpu -location [list [expr {$x / 1000.0}] [expr {$margin / 1000.0}]] \
    -orientation $orient -status FIRM
}

# Placed pins, from the DEF's rectangles turned as the instance is
proc placed {rect orient x y} {
  global width
  lassign $rect x1 y1 x2 y2
  if {$orient eq "MY"} {
    return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]]
  }
  return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach {name orient x} $placements {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set problems {}
  set sides [dict create north 0 south 0 east 0 west 0]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    if {![dict exists $expected_pins $pin]} {
      lappend problems "$pin is not a pin of the DEF"
      continue
    }
    lassign [dict get $expected_pins $pin] layer x1 y1 x2 y2
    set want [placed [list $x1 $y1 $x2 $y2] $orient $x $margin]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set placed_box [$shape getBox]
        [$inst getTransform] apply $placed_box
        lappend shapes [list [[$shape getTechLayer] getName] {*}[rect_of $placed_box]]
      }
    }
    if {$shapes ne [list [list $layer {*}$want]] || [rect_of [$iterm getBBox]] ne $want} {
      lappend problems "$pin at $shapes, expected $layer $want"
    }
    lassign $want px1 py1 px2 py2
    foreach {side touch} [list west [expr {$px1 == [$box xMin]}] east [expr {$px2 == [$box xMax]}] \
        south [expr {$py1 == [$box yMin]}] north [expr {$py2 == [$box yMax]}]] {
      if {$touch} {
        dict incr sides $side
      }
    }
  }
  item "top $orient" [expr {$inside && ![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 2] "; "] :
      "$name at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}]) um inside the die, signal pins as the DEF's turned $orient, [join [lmap {side count} $sides {string cat "$count " $side}] {, }]"}]

  # Obstructions of the placed copy, and the M7 tracks of the top that clear them
  set by_layer [dict create]
  set m7_boxes {}
  foreach obstruction [$master getObstructions] {
    set placed_box [$obstruction getBox]
    [$inst getTransform] apply $placed_box
    set layer [$obstruction getTechLayer]
    dict lappend by_layer [$layer getName] [rect_of $placed_box]
    if {$layer eq $m7} {
      lappend m7_boxes $placed_box
    }
  }
  set whole {}
  foreach {layer boxes} $by_layer {
    if {$boxes eq [list [rect_of $box]]} {
      lappend whole $layer
    }
  }
  set free 0
  set total 0
  foreach track $grid_x {
    if {$track < [$box xMin] || $track > [$box xMax]} {
      continue
    }
    incr total
    set clear 1
    foreach obstruction $m7_boxes {
      if {[$tech getUseMinSpacingObs] eq "ON"} {
        set keep [$m7 getSpacing]
      } else {
        set keep [$m7 getSpacing [expr {min([$obstruction dx], [$obstruction dy])}] [$obstruction dy]]
      }
      if {[$obstruction xMin] < $track + $half_width + $keep && [$obstruction xMax] > $track - $half_width - $keep} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  dict set free_tracks $name $free
  item "top $orient OBS" [expr {$free == [dict get $facts free_tracks]}] \
    "blocked over the whole copy on [join $whole { }]; M7 in [llength $m7_boxes] pieces, $free of $total top tracks clear them, the layout's figure is [dict get $facts free_tracks]"
}

# The router's own rule check on a wire along every M7 track of the top
set track_nets {}
foreach track $grid_x {
  set net [odb::dbNet_create $block track_$track]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m7 ROUTED
  $encoder addPoint $track [expr {$margin / 2}]
  $encoder addPoint $track [expr {[$die yMax] - $margin / 2}]
  $encoder end
  lappend track_nets $net
}
set report $out_dir/tracks_drc.rpt
file delete $report
detailed_route -check_only -output_drc $report
set faulty [dict create]
set kinds [dict create]
if {[file exists $report]} {
  set channel [open $report]
  foreach {- kind sources} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]+)} [read $channel]] {
    dict incr kinds $kind
    foreach {- track} [regexp -all -inline {net:track_(\d+)} $sources] {
      dict set faulty $track 1
    }
  }
  close $channel
}
foreach {name orient x} $placements {
  set box [[$block findInst $name] getBBox]
  set clean 0
  set total 0
  foreach track $grid_x {
    if {$track >= [$box xMin] && $track <= [$box xMax]} {
      incr total
      incr clean [expr {![dict exists $faulty $track]}]
    }
  }
  item "router $orient" [expr {$clean == [dict get $facts free_tracks]}] \
    "$clean of $total wires over $name clean in the router's check ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }] in all)"
}
foreach net $track_nets {
  odb::dbNet_destroy $net
}

# Supply straps reached from the pad layer with two cuts, as a top grid would
proc supply_drop {net_name type pin_x} {
  global block tech margin
  set net [odb::dbNet_create $block $net_name]
  $net setSpecial
  $net setSigType $type
  foreach inst [$block getInsts] {
    [$inst findITerm $net_name] connect $net
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set y [expr {$margin + 20000}]
  odb::dbSBox_create $swire [$tech findLayer Pad] [expr {$pin_x - 600}] [expr {$y - 2000}] [expr {$pin_x + 600}] [expr {$y + 2000}] STRIPE
  foreach dx {-500 500} {
    odb::dbSBox_create $swire [$tech findVia VIA9Pad] [expr {$pin_x + $dx}] $y STRIPE
  }
}
set west [$block findInst u_bpu]
set supply_pins {}
foreach net_name {VDD VSS} type {POWER GROUND} {
  set mterm [[$west getMaster] findMTerm $net_name]
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set strap [$shape getBox]
  [$west getTransform] apply $strap
  supply_drop $net_name $type [expr {([$strap xMin] + [$strap xMax]) / 2}]
  lappend supply_pins "$net_name at x [expr {([$strap xMin] + [$strap xMax]) / 2000.0}] um"
}

# One net over an M7 band of each copy from the south edge to the north edge,
# and one into a signal pin
proc top_pin {net_name layer x y pin_width pin_height} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set bterm [odb::dbBTerm_create $net ${net_name}_[expr {$y == 0 ? "south" : "north"}]]
  $bterm setIoType INOUT
  place_pin -pin_name [$bterm getName] -layer $layer -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + ($y == 0 ? 1 : -1) * $pin_height / 2000.0}]] \
    -pin_size [list [expr {$pin_width / 1000.0}] [expr {$pin_height / 1000.0}]]
  return $net
}

set crossings {}
foreach {name orient x} $placements {
  set box [[$block findInst $name] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set best ""
  foreach track $grid_x {
    if {$track >= [$box xMin] && $track <= [$box xMax] && ![dict exists $faulty $track]
        && ($best eq "" || abs($track - $middle) < abs($best - $middle))} {
      set best $track
    }
  }
  if {$best eq ""} {
    item "route $orient" 0 "no clean track over $name"
    continue
  }
  set net_name over_band_$name
  top_pin $net_name M7 $best 0 [$m7 getWidth] 192
  top_pin $net_name M7 $best [$die yMax] [$m7 getWidth] 192
  lappend crossings $net_name $name $best
}
set clock_pin [[$west findITerm core_clk] getBBox]
set clock_net [top_pin clock_in M5 [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}] 0 [$clock_pin dx] 192]
[$west findITerm core_clk] connect $clock_net

set_routing_layers -signal M2-M7
global_route
set route_report $out_dir/route_drc.rpt
file delete $route_report
detailed_route -no_timing -output_drc $route_report
set violations 0
set by_net [dict create]
if {[file exists $route_report]} {
  set channel [open $route_report]
  foreach {- kind sources} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]+)} [read $channel]] {
    incr violations
    foreach {- net_name} [regexp -all -inline {net:(\S+)} $sources] {
      dict lappend by_net $net_name "$kind ($sources)"
    }
  }
  close $channel
}
proc hits {args} {
  global by_net
  set found {}
  foreach net_name $args {
    if {[dict exists $by_net $net_name]} {
      lappend found {*}[dict get $by_net $net_name]
    }
  }
  return $found
}

proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

foreach {net_name name track} $crossings {
  set box [[$block findInst $name] getBBox]
  set over {}
  set spans {}
  foreach shape [wire_boxes [$block findNet $net_name]] {
    lassign $shape layer x1 y1 x2 y2
    if {$y2 > [$box yMin] && $y1 < [$box yMax]} {
      lappend over $layer
      lappend spans [list $x1 $y1 $x2 $y2]
    }
  }
  set low [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 1}] [$box yMax]]
  set high [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 3}] [$box yMin]]
  set layers [lsort -unique $over]
  set found [hits $net_name]
  set passed [expr {$layers eq "M7" && $low <= [$box yMin] && $high >= [$box yMax] && ![llength $found]}]
  item "route [dict get {u_bpu R0 u_bpu_mirrored MY} $name]" $passed \
    "$net_name on x [expr {$track / 1000.0}] um crosses $name on [expr {[llength $layers] ? [join $layers /] : "no metal"}] from [expr {$low / 1000.0}] to [expr {$high / 1000.0}] um, [llength $found] violations"
}
set clock_layers [lsort -unique [lmap shape [wire_boxes $clock_net] {lindex $shape 0}]]
set found [hits clock_in]
item "route pin" [expr {[llength $clock_layers] && ![llength $found]}] \
  "clock_in routed to u_bpu/core_clk on [join $clock_layers /], [llength $found] violations"
set found [hits VDD VSS]
item "supply straps" [expr {![llength $found]}] \
  [expr {[llength $found] ? [join [lrange $found 0 2] "; "] : "pad-layer drops with two cuts on u_bpu's [join $supply_pins { and }], no violation"}]
item "top violations" [expr {$violations == 0}] "$violations left in the top after routing, written to [file tail $route_report]"

write_def $out_dir/abstract_top.def
finish
