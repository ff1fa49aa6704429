# Placed design and flow settings against the floorplan and scan targets

set target_utilization 0.53
set noted_utilization 0.55
set target_aspect 1.6
set aspect_tolerance 0.05
set chain_count 24
set wire_ratio_limit 1.5
set channel_density_limit 0.65
set m7_share [expr {1.0 / 3}]
set signal_top_layer M7
set supply_top_layer M9
set bump_pitch 50.0
set bump_pad 16.0

set platform_dir $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Signal routes, from the DEF's NETS section, once the design is routed
set channel [open $::env(CHECK_DEF)]
set def_text [read $channel]
close $channel
set nets_start [string first "\nNETS " $def_text]
set signal_routes [expr {$nets_start < 0 ? "" : [string range $def_text $nets_start [string first "END NETS" $def_text $nets_start]]}]
unset def_text

# One line per item. An item that cannot be worked out fails like a miss.
set failures 0
proc item {name body} {
  global failures
  if {[catch {uplevel #0 $body} result]} {
    puts "FAIL  $name: could not be evaluated: $result"
    incr failures
    return
  }
  lassign $result passed detail
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc box_area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc setting {file pattern} {
  global flow_dir
  set channel [open $flow_dir/$file]
  set text [read $channel]
  close $channel
  if {![regexp -line $pattern $text -> value]} {
    error "no match for '$pattern' in $file"
  }
  return $value
}

# Edge of a macro that carries its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && !$east} {
    return west
  }
  if {$east && !$west} {
    return east
  }
  return mixed
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc is_register {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Instances by kind
set two_port {}
set checkpoint {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    fakeregfile_128x64 { lappend two_port $inst }
    fakeram7_64x256 { lappend checkpoint $inst }
    default {
      if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
      }
    }
  }
}

# Utilization at the start, from the scan-inserted netlist before placement. The outline is fixed,
# so this is a figure to report, not a target.
item "starting utilization" {
  set channel [open $::env(CHECK_START_DEF)]
  set text [read $channel]
  close $channel
  if {![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> x1 y1 x2 y2]} {
    error "no DIEAREA in the starting DEF"
  }
  if {$x2 != [$die xMax] || $y2 != [$die yMax]} {
    error "the starting DEF has another die"
  }
  set section [string range $text [string first "\nCOMPONENTS" $text] [string first "END COMPONENTS" $text]]
  set area 0.0
  set count 0
  foreach {- name master_name} [regexp -all -inline -line {^\s*- (\S+) (\S+)} $section] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "unknown master $master_name"
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    incr count
  }
  if {$count == 0} {
    error "no components in the starting DEF"
  }
  set utilization [expr {$area / [box_area $core]}]
  set placed 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set placed [expr {$placed + [box_area [$inst getBBox]]}]
    }
  }
  set placed [expr {$placed / [box_area $core]}]
  if {$utilization > $noted_utilization} {
    puts [format "NOTE  starting utilization: %.1f%% is over %.0f%%, so the run record must explain the growth" \
      [expr {100 * $utilization}] [expr {100 * $noted_utilization}]]
  }
  list 1 [format "%.1f%% of %.0f um2 from %d instances against %.0f%%; %.1f%% when placed" \
    [expr {100 * $utilization}] [expr {[box_area $core] / $dbu / $dbu}] $count \
    [expr {100 * $target_utilization}] [expr {100 * $placed}]]
}

item "die shape" {
  set width [um [expr {[$die xMax] - [$die xMin]}]]
  set height [um [expr {[$die yMax] - [$die yMin]}]]
  set ratio [expr {$width / $height}]
  list [expr {abs($ratio - $target_aspect) <= $aspect_tolerance}] \
    [format "%.2f x %.2f um, %.3f:1 with the long edge north, target %.1f:1" $width $height $ratio $target_aspect]
}

# Outline reference of the level. The ten-table grade keeps release 1.1's, so that it drops into the
# same place, and the derivative is held to its own.
set reference_name [expr {[info exists ::env(CHECK_OUTLINE_NAME)] ? $::env(CHECK_OUTLINE_NAME) : "the outline reference"}]
set outline {}
set outline_formats {
  die {^die(\t\d+\.\d{3}){4}$}
  core {^core(\t\d+\.\d{3}){4}$}
  pin {^pin\t(south|east|north|west|inside)\t\d+\t\S+\t(INPUT|OUTPUT|INOUT)\tM\d(\t\d+\.\d{3}){4}$}
  band {^band\t\d+(\t\d+\.\d{3}){2}\t\d+$}
  mesh {^mesh\tM\d\t(VDD|VSS)\t(horizontal|vertical)(\t\d+\.\d{3}){3}\t\d+(\t\d+\.\d{3}){2}$}
  bump {^bump\t(VDD|VSS)(\t\d+\.\d{3}){3}$}
  feed {^feed\t(VDD|VSS)(\t\d+\.\d{3}){2}$}
}

item "outline reference" {
  set channel [open $::env(CHECK_OUTLINE)]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  if {![string match "# Generated by *" [lindex $lines 0]]} {
    error "$::env(CHECK_OUTLINE) does not start with its generator line"
  }
  set number 0
  set entries {}
  foreach line $lines {
    incr number
    if {[string index $line 0] eq "#"} {
      continue
    }
    set kind [lindex [split $line \t] 0]
    if {![dict exists $outline_formats $kind] || ![regexp [dict get $outline_formats $kind] $line]} {
      error "line $number cannot be read: $line"
    }
    dict lappend entries $kind [lrange [split $line \t] 1 end]
  }
  foreach kind [dict keys $outline_formats] {
    if {![dict exists $entries $kind]} {
      error "$::env(CHECK_OUTLINE) has no $kind line"
    }
  }
  set outline $entries
  list 1 [format "%s: %d pin shapes, %d M7 bands, %d mesh layers, %d bumps with %d feed points" \
    $::env(CHECK_OUTLINE) [llength [dict get $outline pin]] [llength [dict get $outline band]] \
    [llength [dict get $outline mesh]] [llength [dict get $outline bump]] [llength [dict get $outline feed]]]
}

proc outline {kind} {
  global outline
  if {![dict exists $outline $kind]} {
    error "the outline reference was not read"
  }
  return [dict get $outline $kind]
}

# Lengths of the reference in database units
proc units {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc box_text {box} {
  return [join [lmap value $box {format %.3f [um $value]}]]
}

item "die and core" {
  set problems {}
  foreach name {die core} box [list $die $core] {
    set expected [lmap value [lindex [outline $name] 0] {units $value}]
    set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$actual ne $expected} {
      lappend problems "$name [box_text $actual] um, $reference_name has [box_text $expected]"
    }
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
    "die [box_text [lmap value [lindex [outline die] 0] {units $value}]] um and core [box_text [lmap value [lindex [outline core] 0] {units $value}]] um, as $reference_name"}]
}

# The floorplan takes the die from the level's DIE_SIZE, which make passes here as well
item "floorplan settings" {
  if {[setting floorplan.tcl {^lassign \$::env\((\w+)\) die_ux die_uy$}] ne "DIE_SIZE"} {
    error "floorplan.tcl takes the die from another variable"
  }
  set die_size [expr {[info exists ::env(DIE_SIZE)] ? $::env(DIE_SIZE) : ""}]
  if {[llength $die_size] != 2} {
    error "DIE_SIZE '$die_size' is not a width and a height"
  }
  lassign $die_size width height
  set margin [setting floorplan.tcl {^set margin (\S+)}]
  lassign [lindex [outline die] 0] die_lx die_ly die_ux die_uy
  lassign [lindex [outline core] 0] core_lx core_ly core_ux core_uy
  set expected [list [units $die_ux] [units $die_uy] [units $core_lx] [units $core_ly] \
    [units [expr {$die_ux - $core_ux}]] [units [expr {$die_uy - $core_uy}]]]
  set set_here [list [units $width] [units $height] [units $margin] [units $margin] [units $margin] [units $margin]]
  list [expr {$set_here eq $expected && $die_lx == 0 && $die_ly == 0}] \
    "die $width x $height um with a $margin um margin, $reference_name has $die_ux x $die_uy um and a core from $core_lx $core_ly to $core_ux $core_uy um"
}

item "macros" {
  set expected $::env(CHECK_TWO_PORT)
  if {![string is integer -strict $expected] || $expected < 1} {
    error "CHECK_TWO_PORT '$expected' is no count of two-port macros"
  }
  set problems {}
  set all [concat $two_port $checkpoint]
  if {[llength $two_port] != $expected || [llength $checkpoint] != 1} {
    lappend problems "[llength $two_port] two-port and [llength $checkpoint] checkpoint macros, $expected and 1 expected"
  }
  foreach inst $all {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] outside the core"
    }
    foreach other $all {
      if {$other ne $inst && [overlaps $box [$other getBBox]]} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "$expected two-port macros and the checkpoint macro, fixed, inside the core, apart"}]
}

# The row, from west to east
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $two_port]

item "macro row" {
  set problems {}
  set bottom [[[lindex $row 0] getBBox] yMin]
  foreach inst $row {
    if {[[$inst getBBox] yMin] != $bottom} {
      lappend problems "[$inst getName] out of line"
    }
  }
  if {[um [expr {$bottom - [$core yMin]}]] > 0.1} {
    lappend problems "row [format %.3f [um [expr {$bottom - [$core yMin]}]]] um above the core's south edge"
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "[llength $row] macros in one row on the south edge"}]
}

# A lone macro stands at the end that keeps the bimodal table the west macro of its pair, as the
# floorplan puts it. In the floorplan's row the bimodal table follows the even-numbered tagged
# tables and u_sc_w0, so the lone macro is east with ten tagged tables and west with eight.
item "macro orientation" {
  set problems {}
  set sides {}
  foreach inst $row {
    lappend sides [pin_side $inst]
  }
  set count [llength $row]
  set tagged [llength [lsearch -all [lmap inst $row {$inst getName}] *u_tage_t*]]
  set lone_west [expr {$count % 2 && (($tagged + 1) / 2 + 1) % 2}]
  for {set i $lone_west} {$i + 1 < $count} {incr i 2} {
    set left [lindex $row $i]
    set right [lindex $row [expr {$i + 1}]]
    if {[lindex $sides $i] ne "east" || [lindex $sides [expr {$i + 1}]] ne "west"} {
      lappend problems "[$left getName] and [$right getName] do not face each other"
    }
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
      lappend problems "[$left getName] [$left getOrient] and [$right getName] [$right getOrient] are not a mirrored pair"
    }
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$channel < 2.0} {
      lappend problems "channel of [format %.2f $channel] um between [$left getName] and [$right getName]"
    }
  }
  set facing [expr {$lone_west ? "east" : "west"}]
  if {$count % 2 && $lone_west} {
    set lone [lindex $row 0]
    set side [lindex $sides 0]
    set gap [um [expr {[[[lindex $row 1] getBBox] xMin] - [[$lone getBBox] xMax]}]]
  } elseif {$count % 2} {
    set lone [lindex $row end]
    set side [lindex $sides end]
    set gap [um [expr {[[$lone getBBox] xMin] - [[[lindex $row end-1] getBBox] xMax]}]]
  }
  if {$count % 2 && ($side ne $facing || $gap < 2.0)} {
    lappend problems "[$lone getName] does not face a channel of its own"
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "[expr {$count / 2}] mirrored pairs sharing a channel each, [expr {$count % 2}] alone facing $facing"}]
}

item "macro order" {
  set tables {}
  foreach inst $row {
    if {![regexp {(u_tage_t\d+|u_bimodal|u_sc_w\d)} [$inst getName] -> table]} {
      error "[$inst getName] belongs to no table"
    }
    lappend tables $table
  }
  set middle [lsearch $tables u_bimodal]
  set problems {}
  if {[lindex $tables [expr {$middle - 1}]] ne "u_sc_w0" || [lindex $tables [expr {$middle + 1}]] ne "u_sc_w1"} {
    lappend problems "the corrector tables do not flank the bimodal table"
  }
  set tagged [lsearch -all -inline $tables u_tage_t*]
  set centre_x [expr {([[[lindex $row $middle] getBBox] xMin] + [[[lindex $row $middle] getBBox] xMax]) / 2.0}]
  set previous -1
  foreach table [lsort -dictionary $tagged] {
    set inst [lindex $row [lsearch $tables $table]]
    set distance [expr {abs(([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 - $centre_x)}]
    if {$distance < $previous - $dbu} {
      lappend problems "$table is nearer the middle than a shorter history"
    }
    set previous $distance
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "west to east: [join $tables { }]"}]
}

item "checkpoint macro" {
  set inst [lindex $checkpoint 0]
  set box [$inst getBBox]
  set row_top 0
  foreach other $row {
    set row_top [expr {max($row_top, [[$other getBBox] yMax])}]
  }
  set gap [um [expr {[$core xMax] - [$box xMax]}]]
  set passed [expr {$gap <= 0.2 && [$box yMin] > $row_top && [pin_side $inst] eq "west"}]
  list $passed [format "%.3f um from the east edge, %.2f um above the row, pins %s" $gap [um [expr {[$box yMin] - $row_top}]] [pin_side $inst]]
}

item "keep-outs" {
  set halo_x [expr {round([setting floorplan.tcl {^set halo_x (\S+)}] * $dbu)}]
  set halo_y [expr {round([setting floorplan.tcl {^set halo_y (\S+)}] * $dbu)}]
  set inside 0
  set example ""
  foreach macro [concat $two_port $checkpoint] {
    set box [$macro getBBox]
    set zone [odb::Rect]
    $zone init [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] \
      [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}]
    foreach cell $cells {
      if {[overlaps $zone [$cell getBBox]]} {
        incr inside
        set example "[$cell getName] by [$macro getName]"
      }
    }
    foreach row_piece [$block getRows] {
      if {[overlaps $zone [$row_piece getBBox]]} {
        incr inside
        set example "row [$row_piece getName] by [$macro getName]"
      }
    }
  }
  list [expr {$inside == 0}] [expr {$inside ? "$inside cells or rows inside a keep-out, such as $example" : [format "no cell or row within %.2f um (x) and %.2f um (y) of a macro" [um $halo_x] [um $halo_y]]}]
}

item "pin sides" {
  source $flow_dir/pin_order.tcl
  set problems {}
  set checked 0
  foreach edge {north east west south} {
    set expected [expand_pin_order $pin_order($edge)]
    set placed {}
    foreach name $expected {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend problems "$name is no port"
        continue
      }
      set box [$bterm getBBox]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } else {
        set side inside
      }
      if {$side ne $edge} {
        lappend problems "$name on the $side edge"
      }
      set position [expr {$edge in {north south} ? [$box xMin] : [$box yMin]}]
      lappend placed [list $name $position]
      incr checked
    }
    set sorted {}
    foreach entry [lsort -integer -index 1 $placed] {
      lappend sorted [lindex $entry 0]
    }
    if {$sorted ne $expected} {
      lappend problems "the $edge edge is out of order"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [lsearch -exact [concat {*}[lmap edge {north east west south} {expand_pin_order $pin_order($edge)}]] [$bterm getName]] < 0} {
      lappend problems "[$bterm getName] has no edge"
    }
  }
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set width [expr {[$die xMax] - [$die xMin]}]
  foreach name {core_clk core_rst_n} {
    set box [[$block findBTerm $name] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) > $width / 6.0} {
      lappend problems "$name is not in the middle of the south edge"
    }
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$checked pins on their edges, in order"}]
}

proc pin_shapes {bterm} {
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc shapes_text {shapes} {
  return [join [lmap shape $shapes {format "%s (%s)" [lindex $shape 0] [box_text [lrange $shape 1 end]]}] ", "]
}

item "pins against $reference_name" {
  set directions {}
  set expected {}
  foreach entry [outline pin] {
    lassign $entry edge order name direction layer x1 y1 x2 y2
    dict set directions $name $direction
    dict lappend expected $name [list $layer [units $x1] [units $y1] [units $x2] [units $y2]]
  }
  set problems {}
  dict for {name wanted} $expected {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend problems "$name is missing"
      continue
    }
    set direction [$bterm getIoType]
    set shapes [pin_shapes $bterm]
    set wanted [lsort $wanted]
    if {$direction ne [dict get $directions $name]} {
      lappend problems "$name is $direction, $reference_name has [dict get $directions $name]"
    }
    if {$shapes ne $wanted} {
      lappend problems "$name [shapes_text $shapes], $reference_name has [shapes_text $wanted]"
    }
  }
  foreach bterm [$block getBTerms] {
    if {![dict exists $expected [$bterm getName]]} {
      lappend problems "[$bterm getName] is not a pin of $reference_name"
    }
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "[dict size $expected] pins with the direction, layer, shape and place of $reference_name"}]
}

item "pin order against $reference_name" {
  set expected {}
  foreach entry [lsort -integer -index 1 [outline pin]] {
    lassign $entry edge order name
    if {$edge ne "inside"} {
      dict lappend expected $edge $name
    }
  }
  set placed {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set edges {}
    foreach edge {south east north west} touches [list [expr {[$box yMin] <= [$die yMin]}] \
        [expr {[$box xMax] >= [$die xMax]}] [expr {[$box yMax] >= [$die yMax]}] [expr {[$box xMin] <= [$die xMin]}]] {
      if {$touches} {
        lappend edges $edge
      }
    }
    set edge [expr {[llength $edges] == 1 ? [lindex $edges 0] : "no edge"}]
    dict lappend placed $edge [list [$bterm getName] [expr {$edge in {south north} ? [$box xMin] : [$box yMin]}]]
  }
  set problems {}
  if {[dict exists $placed "no edge"]} {
    lappend problems "[llength [dict get $placed "no edge"]] pins on no edge or a corner, such as [lindex [dict get $placed "no edge"] 0 0]"
  }
  dict for {edge names} $expected {
    set order [lmap entry [lsort -integer -index 1 [expr {[dict exists $placed $edge] ? [dict get $placed $edge] : {}}]] {lindex $entry 0}]
    if {$order eq $names} {
      continue
    }
    set place 0
    while {[lindex $order $place] eq [lindex $names $place]} {
      incr place
    }
    lappend problems "the $edge edge has [expr {$place < [llength $order] ? [lindex $order $place] : "no pin"}] at place [expr {$place + 1}] of [llength $order], $reference_name has [lindex $names $place] of [llength $names]"
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
    "[join [lmap {edge names} $expected {format "%d %s" [llength $names] $edge}] {, }] pins in the order of $reference_name"}]
}

item "routing layer settings" {
  set signal [setting setup.tcl {set_routing_layers -signal \S+-(\S+)}]
  set clock [setting setup.tcl {set_routing_layers -signal \S+ -clock \S+-(\S+)}]
  list [expr {$signal eq $signal_top_layer && $clock eq $signal_top_layer}] "signals up to $signal, clocks up to $clock"
}

item "routing layers" {
  set signal_limit [[$tech findLayer $signal_top_layer] getRoutingLevel]
  set supply_limit [[$tech findLayer $supply_top_layer] getRoutingLevel]
  set problems {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set limit [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
        if {$level > $limit} {
          lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set supply_levels {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {[$box isVia]} {
            continue
          }
          dict set supply_levels [$layer getRoutingLevel] 1
          if {[$layer getRoutingLevel] > $supply_limit} {
            lappend problems "[$net getName] on [$layer getName]"
          }
        }
      }
    } else {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $signal_limit} {
            lappend problems "[$net getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }
  if {![dict exists $supply_levels $supply_limit]} {
    lappend problems "no supply strap on $supply_top_layer"
  }
  foreach {- layer_name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (\w+)} $signal_routes] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $signal_limit} {
      lappend problems "a signal wire on $layer_name"
      break
    }
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "signal pins up to $signal_top_layer, supplies on [lsort -integer [dict keys $supply_levels]] up to $supply_top_layer"}]
}

item "M7 bands" {
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} {
    error "no M7 tracks"
  }
  set tracks {}
  foreach x [$grid getGridX] {
    if {$x >= [$die xMin] && $x <= [$die xMax]} {
      lappend tracks $x
    }
  }
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set metal {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[$via getBottomLayer] eq $m7 || [$via getTopLayer] eq $m7} {
            lappend metal [list [$box xMin] [$box xMax]]
          }
        } elseif {[$box getTechLayer] eq $m7} {
          lappend metal [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend metal [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set half [expr {[$m7 getWidth] / 2}]
  foreach {- points} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) M7 ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)} $signal_routes] {
    set xs {}
    set x ""
    foreach {- px} [regexp -all -inline {\( ([-\d*]+) [-\d*]+} $points] {
      if {$px ne "*"} {
        set x $px
      }
      lappend xs $x
    }
    lappend metal [list [expr {[tcl::mathfunc::min {*}$xs] - $half}] [expr {[tcl::mathfunc::max {*}$xs] + $half}]]
  }
  set free 0
  foreach x $tracks {
    set covered 0
    foreach band $bands {
      lassign $band x1 y1 x2 y2
      if {$x - [$m7 getWidth] / 2 >= $x1 && $x + [$m7 getWidth] / 2 <= $x2 && $y1 <= [$die yMin] && $y2 >= [$die yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      continue
    }
    set clear 1
    foreach span $metal {
      if {[lindex $span 0] < $x + $reach && [lindex $span 1] > $x - $reach} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  set needed [expr {int(ceil([llength $tracks] * $m7_share))}]
  list [expr {$free >= $needed}] "$free of [llength $tracks] M7 tracks free from the south edge to the north edge in [llength $bands] bands, $needed needed"
}

# M7 shapes of the design as x spans: routed wires and their vias, supply wires and pins
proc m7_spans {} {
  global block m7
  set spans {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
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
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[$via getBottomLayer] eq $m7 || [$via getTopLayer] eq $m7} {
            lappend spans [list [$box xMin] [$box xMax]]
          }
        } elseif {[$box getTechLayer] eq $m7} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $spans
}

item "M7 bands against $reference_name" {
  set m7 [$tech findLayer M7]
  set half [expr {[$m7 getWidth] / 2}]
  set reach [expr {$half + [$m7 getSpacing]}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]
  set spans [m7_spans]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set problems {}
  set free_total 0
  foreach entry [outline band] {
    lassign $entry index x1 x2 needed
    set x1 [units $x1]
    set x2 [units $x2]
    set band [lsearch -inline -exact $bands [list $x1 $x2]]
    if {$band eq ""} {
      lappend problems [format "band %d (%.3f to %.3f um) is missing" $index [um $x1] [um $x2]]
      continue
    }
    set free 0
    foreach x $tracks {
      if {$x - $half < $x1 || $x + $half > $x2} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {[lindex $span 0] < $x + $reach && [lindex $span 1] > $x - $reach} {
          set clear 0
          break
        }
      }
      incr free $clear
    }
    incr free_total $free
    if {$free < $needed} {
      lappend problems [format "band %d (%.3f to %.3f um) has %d free tracks, %s has %d" $index [um $x1] [um $x2] $free $reference_name $needed]
    }
  }
  foreach band $bands {
    if {[lsearch -exact [lmap entry [outline band] {list [units [lindex $entry 1]] [units [lindex $entry 2]]}] $band] < 0} {
      lappend problems [format "a band from %.3f to %.3f um that %s does not have" [um [lindex $band 0]] [um [lindex $band 1]] $reference_name]
    }
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "[llength $bands] bands at the x of $reference_name, $free_total tracks free end to end, $reference_name has [tcl::mathop::+ {*}[lmap entry [outline band] {lindex $entry 3}]]"}]
}

# Supply straps of one net on one layer, as boxes
proc straps {net_name layer_name} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

item "supply mesh against $reference_name" {
  set problems {}
  foreach entry [outline mesh] {
    lassign $entry layer net direction width pitch first count from to
    set boxes [straps $net $layer]
    if {![llength $boxes]} {
      lappend problems "no $net straps on $layer"
      continue
    }
    set horizontal [expr {$direction eq "horizontal"}]
    set centres [lsort -integer [lmap box $boxes {expr {$horizontal ? ([lindex $box 1] + [lindex $box 3]) / 2 : ([lindex $box 0] + [lindex $box 2]) / 2}}]]
    set widths [lsort -unique [lmap box $boxes {expr {$horizontal ? [lindex $box 3] - [lindex $box 1] : [lindex $box 2] - [lindex $box 0]}}]]
    set spans [lsort -unique [lmap box $boxes {expr {$horizontal ? "[lindex $box 0] [lindex $box 2]" : "[lindex $box 1] [lindex $box 3]"}}]]
    set steps {}
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
      lappend steps [expr {$b - $a}]
    }
    set steps [lsort -unique $steps]
    set actual [format "width %s, pitch %s, first centre %.3f, %d straps from %s" \
      [join [lmap value $widths {format %.3f [um $value]}] /] [join [lmap value $steps {format %.3f [um $value]}] /] \
      [um [lindex $centres 0]] [llength $centres] [join [lmap span $spans {format "%.3f to %.3f" [um [lindex $span 0]] [um [lindex $span 1]]}] /]]
    set expected [format "width %.3f, pitch %.3f, first centre %.3f, %d straps from %.3f to %.3f" $width $pitch $first $count $from $to]
    if {$actual ne $expected} {
      lappend problems "$layer $net $actual um, $reference_name has $expected um"
    }
  }
  set summary [join [lmap entry [outline mesh] {format "%s %s %s um wide on %s um" {*}[lmap index {0 1 3 4} {lindex $entry $index}]}] ", "]
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
    "$summary, with the offsets and ends of $reference_name"}]
}

# Bump feed points worked out from the M9 straps under each bump of the reference, as the bump
# source script does. The bumps themselves are the chip's and no DEF shows them.
item "bump feed points" {
  set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set feeds {}
  foreach entry [outline bump] {
    lassign $entry net x y pad
    set pad_lx [expr {max([lindex $die_box 0], $x - $pad / 2)}]
    set pad_ly [expr {max([lindex $die_box 1], $y - $pad / 2)}]
    set pad_ux [expr {min([lindex $die_box 2], $x + $pad / 2)}]
    set pad_uy [expr {min([lindex $die_box 3], $y + $pad / 2)}]
    foreach strap [straps $net M9] {
      lassign [lmap value $strap {um $value}] lx ly ux uy
      set lx [expr {max($lx, $pad_lx)}]
      set ly [expr {max($ly, $pad_ly)}]
      set ux [expr {min($ux, $pad_ux)}]
      set uy [expr {min($uy, $pad_uy)}]
      if {$lx < $ux && $ly < $uy} {
        lappend feeds [format "%s %.3f %.3f" $net [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
      }
    }
  }
  set expected [lmap entry [outline feed] {join $entry}]
  set missing [lmap feed $expected {expr {$feed in $feeds ? [continue] : $feed}}]
  set extra [lmap feed $feeds {expr {$feed in $expected ? [continue] : $feed}}]
  list [expr {[llength $missing] + [llength $extra] == 0}] [expr {[llength $missing] + [llength $extra] ? \
    "[llength $missing] feed points of $reference_name missing, such as [expr {[llength $missing] ? "[lindex $missing 0]" : "none"}]; [llength $extra] new, such as [expr {[llength $extra] ? "[lindex $extra 0]" : "none"}]" : \
    "[llength $feeds] feed points on the M9 straps under the [llength [outline bump]] bumps of $reference_name, as in $reference_name"}]
}

# Bumps of the reference against the chip's array: a 50 um grid centred on the die with as few pads
# over it as that pitch allows, VDD and VSS in a checkerboard, 16 um pads, and every bump whose pad
# meets the die. The bump file's heading must state the same array.
item "bump array" {
  set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set bumps [outline bump]
  set columns [lsort -real -unique [lmap entry $bumps {lindex $entry 1}]]
  set rows [lsort -real -unique [lmap entry $bumps {lindex $entry 2}]]
  set problems {}
  set centre {}
  set other_phase {}
  foreach axis {x y} places [list $columns $rows] low [lrange $die_box 0 1] high [lrange $die_box 2 3] {
    foreach a [lrange $places 0 end-1] b [lrange $places 1 end] {
      if {abs($b - $a - $bump_pitch) > 0.002} {
        lappend problems [format "bumps at %s = %s and %s um are not %.0f um apart" $axis $a $b $bump_pitch]
      }
    }
    set first [lindex $places 0]
    set last [lindex $places end]
    lappend centre [format %.3f [expr {($first + $last) / 2}]]
    if {abs(($first + $last) / 2 - ($low + $high) / 2) > 0.002} {
      lappend problems [format "the array is centred at %s = %.3f um, the die at %.3f um" $axis [expr {($first + $last) / 2}] [expr {($low + $high) / 2}]]
    }
    if {$first + $bump_pad / 2 <= $low || $last - $bump_pad / 2 >= $high} {
      lappend problems "a pad at $axis = $first or $last um misses the die"
    }
    if {$first - $bump_pitch + $bump_pad / 2 > $low || $last + $bump_pitch - $bump_pad / 2 < $high} {
      lappend problems "a further bump in $axis would meet the die"
    }
    # grid shifted by half a pitch
    set count 0
    for {set place [expr {$first - $bump_pitch / 2}]} {$place <= $last + $bump_pitch / 2} {set place [expr {$place + $bump_pitch}]} {
      incr count [expr {$place + $bump_pad / 2 > $low && $place - $bump_pad / 2 < $high}]
    }
    lappend other_phase $count
  }
  set corner_net [lindex $bumps 0 0]
  set corner_parity [expr {([lsearch -real -exact $columns [lindex $bumps 0 1]] + [lsearch -real -exact $rows [lindex $bumps 0 2]]) % 2}]
  set seen {}
  foreach entry $bumps {
    lassign $entry net x y pad
    set parity [expr {([lsearch -real -exact $columns $x] + [lsearch -real -exact $rows $y]) % 2}]
    if {($net eq $corner_net) != ($parity == $corner_parity)} {
      lappend problems "the $net bump at ($x, $y) um breaks the checkerboard"
    }
    if {$pad != $bump_pad} {
      lappend problems "the bump at ($x, $y) um has a $pad um pad"
    }
    if {"$x $y" in $seen} {
      lappend problems "two bumps at ($x, $y) um"
    }
    lappend seen "$x $y"
  }
  if {[llength $seen] != [llength $columns] * [llength $rows]} {
    lappend problems "[llength $seen] bumps in [llength $columns] columns and [llength $rows] rows"
  }
  set channel [open $::env(CHECK_BUMPS)]
  set text [read $channel]
  close $channel
  if {![regexp -line {^# (\d+) x (\d+) bumps at a (\d+) um pitch, .* (\d+) um pads\.$} $text -> file_columns file_rows file_pitch file_pad]} {
    error "$::env(CHECK_BUMPS) states no bump array"
  }
  if {$file_columns != [llength $columns] || $file_rows != [llength $rows] || $file_pitch != $bump_pitch || $file_pad != $bump_pad} {
    lappend problems "$::env(CHECK_BUMPS) states $file_columns x $file_rows bumps at $file_pitch um with $file_pad um pads"
  }
  if {[lindex $other_phase 0] < [llength $columns] || [lindex $other_phase 1] < [llength $rows]} {
    lappend problems [format "a grid shifted by half a pitch would put %d columns and %d rows of pads over the die, not %d and %d" \
      {*}$other_phase [llength $columns] [llength $rows]]
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    [format "%d x %d bumps of %s at a %.0f um pitch in a checkerboard, centred at (%s) um on the die, %.0f um pads, as %s states" \
      [llength $columns] [llength $rows] $reference_name $bump_pitch [join $centre ", "] $bump_pad $::env(CHECK_BUMPS)]}]
}

# The feed points that sign-off reads, which make bumps writes from the final layout
item "sign-off bump file" {
  set channel [open $::env(CHECK_BUMPS)]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set net ""
  set feeds {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line in {{[power]} {]}}} {
      continue
    }
    if {[regexp {^sources\.(VDD|VSS) = \[$} $line -> net]} {
      continue
    }
    if {$net eq "" || ![regexp {^\["M9", (\d+\.\d{3}), (\d+\.\d{3})\],$} $line -> x y]} {
      error "$::env(CHECK_BUMPS) has a line that cannot be read: $line"
    }
    lappend feeds "$net $x $y"
  }
  set expected [lmap entry [outline feed] {join $entry}]
  list [expr {[lsort $feeds] eq [lsort $expected]}] \
    "[llength $feeds] feed points in $::env(CHECK_BUMPS), $reference_name has [llength $expected][expr {[lsort $feeds] eq [lsort $expected] ? ", the same" : ", not the same"}]"
}

# Scan chains from the scan definition
set chains {}
item "scan chains" {
  set channel [open $::env(CHECK_SCANDEF)]
  set text [read $channel]
  close $channel
  set problems {}
  foreach {- name body} [regexp -all -inline {\n\s*- (\S+)([^;]*;)} $text] {
    if {![regexp {\+ START PIN (\S+)} $body -> start] || ![regexp {\+ STOP PIN (\S+)} $body -> stop]} {
      error "chain $name has no start or stop pin"
    }
    set elements {}
    foreach {- inst in out} [regexp -all -inline -line {^\s*(\S+) \( IN (\S+) \) \( OUT (\S+) \)} $body] {
      lappend elements [list $inst $in $out]
    }
    dict set chains $name [list $start $stop $elements]
  }
  set starts {}
  dict for {name chain} $chains {
    lassign $chain start stop elements
    if {![regexp {^scan_in\[(\d+)\]$} $start -> index] || $stop ne "scan_out\[$index\]"} {
      lappend problems "$name runs from $start to $stop"
    }
    lappend starts $start
  }
  if {[llength [lsort -unique $starts]] != $chain_count || [dict size $chains] != $chain_count} {
    lappend problems "[dict size $chains] chains on [llength [lsort -unique $starts]] scan inputs, $chain_count needed"
  }
  set stitched [setting scan_stitch.tcl {^set chain_count (\d+)}]
  if {$stitched != $chain_count} {
    lappend problems "the stitch is set for $stitched chains"
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "$chain_count chains from scan_in\[i\] to scan_out\[i\]"}]
}

proc chain_flops {elements} {
  return [lsearch -all -inline -index 1 $elements SI]
}

item "scan coverage" {
  set on_chain {}
  dict for {name chain} $chains {
    foreach element [chain_flops [lindex $chain 2]] {
      dict incr on_chain [string map {\\ {}} [lindex $element 0]]
    }
  }
  set missing 0
  set doubled 0
  set plain 0
  set other_clock 0
  set example ""
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master_name]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {core_clk port_clk}} {
      incr other_clock
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![string match SDFH* $master_name]} {
      incr plain
      set example $name
    } elseif {![dict exists $on_chain $name]} {
      incr missing
      set example $name
    } elseif {[dict get $on_chain $name] > 1} {
      incr doubled
      set example $name
    }
  }
  set total [dict size $on_chain]
  list [expr {$missing + $doubled + $plain == 0 && $total > 0}] \
    [expr {$missing + $doubled + $plain ? "$plain plain flops, $missing off the chains, $doubled on two, such as $example" : "$total core_clk and port_clk flops on the chains, $other_clock flops of other clocks off them"}]
}

# Every chain carries a core_clk spare flop for metal-only changes. Spare
# flops are found by their names (spare_cNN_flop).
item "chain spares" {
  set problems {}
  set counts {}
  dict for {name chain} $chains {
    set count 0
    foreach element [chain_flops [lindex $chain 2]] {
      set flop_name [string map {\\ {}} [lindex $element 0]]
      if {[regexp {^spare_c\d+_flop$} $flop_name]
          && [clock_source [[$block findInst $flop_name] findITerm CLK]] eq "core_clk"} {
        incr count
      }
    }
    if {$count == 0} {
      lappend problems "$name has no core_clk spare flop"
    }
    lappend counts $count
  }
  if {![llength $counts]} {
    error "no chains"
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "every chain carries [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] core_clk spare flops, [tcl::mathop::+ {*}$counts] in all"}]
}

item "chain lengths" {
  set lengths {}
  dict for {name chain} $chains {
    lappend lengths [llength [chain_flops [lindex $chain 2]]]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  list [expr {$longest - $shortest <= 1}] "$shortest to $longest flops"
}

proc port_centre {name} {
  global block
  return [centre [[$block findBTerm $name] getBBox]]
}

item "chain wire" {
  set wires {}
  dict for {name chain} $chains {
    lassign $chain start stop elements
    set here [port_centre $start]
    set wire 0.0
    foreach element $elements {
      set inst [$block findInst [lindex $element 0]]
      if {$inst eq "NULL"} {
        error "no instance [lindex $element 0]"
      }
      set next [centre [$inst getBBox]]
      set wire [expr {$wire + abs([lindex $next 0] - [lindex $here 0]) + abs([lindex $next 1] - [lindex $here 1])}]
      set here $next
    }
    set next [port_centre $stop]
    set wire [expr {$wire + abs([lindex $next 0] - [lindex $here 0]) + abs([lindex $next 1] - [lindex $here 1])}]
    lappend wires [um $wire]
  }
  set mean [expr {[tcl::mathop::+ {*}$wires] / [llength $wires]}]
  set ratio [expr {[tcl::mathfunc::max {*}$wires] / $mean}]
  list [expr {$ratio <= $wire_ratio_limit}] [format "mean %.0f um, longest %.2f of the mean, limit %.1f" $mean $ratio $wire_ratio_limit]
}

# Nets that a net reaches through buffers, or through pairs of inverters, which
# repair may put into a chain
proc buffered {net} {
  set reached [list $net]
  set seen [list [list $net 0]]
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry current inverted
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master_name]} {
          set parity $inverted
        } elseif {[regexp {^INV} $master_name]} {
          set parity [expr {!$inverted}]
        } else {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [list $output $parity] ni $seen} {
          lappend seen [list $output $parity]
          lappend next [list $output $parity]
          if {!$parity} {
            lappend reached $output
          }
        }
      }
    }
    set frontier $next
  }
  return $reached
}

item "chain connections" {
  set problems {}
  dict for {name chain} $chains {
    lassign $chain start stop elements
    set net [[$block findBTerm $start] getNet]
    set broken 0
    foreach element $elements {
      lassign $element inst_name in out
      set inst [$block findInst $inst_name]
      set input [$inst findITerm $in]
      if {$input eq "NULL" || $net eq "NULL" || [$input getNet] ni [buffered $net]} {
        lappend problems "$name breaks before $inst_name"
        set broken 1
        break
      }
      set net [[$inst findITerm $out] getNet]
    }
    if {!$broken && [[$block findBTerm $stop] getNet] ni [buffered $net]} {
      lappend problems "$name does not reach $stop"
    }
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "the netlist follows every chain from scan input to scan output"}]
}

item "lockups" {
  set problems {}
  set latches 0
  set crossings 0
  dict for {name chain} $chains {
    set previous_clock ""
    set pending ""
    foreach element [lindex $chain 2] {
      set inst [$block findInst [lindex $element 0]]
      set master_name [[$inst getMaster] getName]
      if {[string match DLL* $master_name]} {
        if {![string match lockup_* [$inst getName]]} {
          lappend problems "latch [$inst getName] is not named lockup_*"
        }
        set pending [clock_source [$inst findITerm CLK]]
        incr latches
        continue
      }
      set clock [clock_source [$inst findITerm CLK]]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        incr crossings
        if {$pending ne $previous_clock} {
          lappend problems "$name passes from $previous_clock to $clock at [$inst getName] without a lockup clocked by $previous_clock"
        }
      } elseif {$pending ne ""} {
        lappend problems "$name has a lockup where the clock does not change, before [$inst getName]"
      }
      set pending ""
      set previous_clock $clock
    }
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "$crossings clock crossings, $latches lockup latches"}]
}

# The scan ports are timed on core_clk, so a chain that starts or ends on a
# port_clk flop crosses the clocks at its port
item "chain clocks" {
  set problems {}
  set mixed 0
  dict for {name chain} $chains {
    set flops [chain_flops [lindex $chain 2]]
    set clocks {}
    foreach element $flops {
      set inst [$block findInst [lindex $element 0]]
      if {$inst eq "NULL"} {
        error "no instance [lindex $element 0]"
      }
      lappend clocks [clock_source [$inst findITerm CLK]]
    }
    if {[lindex $clocks 0] ne "core_clk"} {
      lappend problems "$name starts on [lindex $clocks 0] at [string map {\\ {}} [lindex $flops 0 0]]"
    }
    if {[lindex $clocks end] ne "core_clk"} {
      lappend problems "$name ends on [lindex $clocks end] at [string map {\\ {}} [lindex $flops end 0]]"
    }
    if {"port_clk" in $clocks} {
      incr mixed
    }
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "every chain starts and ends on core_clk, $mixed of them pass through port_clk"}]
}

# A chain must not end on a synchronizer's first stage, whose D comes from a
# reset pin or straight from a flop of another clock
item "chain ends" {
  set problems {}
  dict for {name chain} $chains {
    set last [$block findInst [lindex [lindex $chain 2] end 0]]
    set clock [clock_source [$last findITerm CLK]]
    set iterm [$last findITerm D]
    for {set depth 0} {$depth < 8} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        break
      }
      if {[lsearch -regexp [lmap bterm [$net getBTerms] {$bterm getName}] {rst_n$}] >= 0} {
        lappend problems "$name ends on [$last getName], behind a reset pin"
        break
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master_name [[$driver getMaster] getName]
      if {[is_register $master_name]} {
        if {[clock_source [$driver findITerm CLK]] ne $clock} {
          lappend problems "$name ends on [$last getName], the first stage of a synchronizer"
        }
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master_name]} {
        break
      }
      set iterm [$driver findITerm A]
    }
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "no chain ends on a synchronizer's first stage"}]
}

# A synchronizer's first stage may pass the chain on only to its own second
# stage. Synchronizers are found by their module's flop names.
item "synchronizer stages" {
  set problems {}
  set first_stages {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^(.+)\.stage1(\$.*)?$} [$inst getName] -> prefix]} {
      lappend first_stages $prefix
    }
  }
  if {![llength $first_stages]} {
    error "no synchronizer flops found on the chains"
  }
  set seen 0
  dict for {name chain} $chains {
    set elements [lindex $chain 2]
    for {set i 0} {$i < [llength $elements]} {incr i} {
      set element [string map {\\ {}} [lindex $elements $i 0]]
      if {![regexp {^(.+)\.stage1(\$.*)?$} $element -> prefix]} {
        continue
      }
      incr seen
      set next [string map {\\ {}} [lindex $elements [expr {$i + 1}] 0]]
      if {$next eq ""} {
        lappend problems "$name ends on $element"
      } elseif {![regexp {^(.+)\.stage2(\$.*)?$} $next -> next_prefix] || $next_prefix ne $prefix} {
        lappend problems "$name passes from $element to $next"
      }
    }
  }
  if {$seen != [llength $first_stages]} {
    lappend problems "$seen of [llength $first_stages] first stages found on the chains"
  }
  list [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "each of $seen first stages passes the chain to its own second stage"}]
}

item "scan enable" {
  set root [[$block findBTerm scan_en] getNet]
  set problems {}
  set widest 0
  set reached 0
  set nets [list $root]
  set depth 0
  while {[llength $nets] && $depth < 8} {
    set next {}
    foreach net $nets {
      set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
      set widest [expr {max($widest, [llength $loads])}]
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
          incr reached
        }
      }
    }
    set nets $next
    incr depth
  }
  set expected 0
  dict for {name chain} $chains {
    incr expected [llength [chain_flops [lindex $chain 2]]]
  }
  set port_loads [llength [$root getITerms]]
  list [expr {$reached == $expected && $port_loads <= 8 && $widest <= 32}] \
    "$reached of $expected scan enables reached through buffers, $port_loads loads on the port, at most $widest on one net, $depth levels"
}

# Channels between the pin faces of the row, as in the design review
item "channel density" {
  set bottom [$core yMin]
  set figures {}
  set worst 0.0
  for {set i 0} {$i + 1 < [llength $row]} {incr i} {
    set left [[lindex $row $i] getBBox]
    set right [[lindex $row [expr {$i + 1}]] getBBox]
    if {[$right xMin] - [$left xMax] < 2 * $dbu} {
      continue
    }
    set zone [odb::Rect]
    $zone init [$left xMax] $bottom [$right xMin] [$left yMax]
    set free 0.0
    foreach row_piece [$block getRows] {
      set box [$row_piece getBBox]
      if {[overlaps $zone $box]} {
        set free [expr {$free + double(min([$box xMax], [$zone xMax]) - max([$box xMin], [$zone xMin])) * (min([$box yMax], [$zone yMax]) - max([$box yMin], [$zone yMin]))}]
      }
    }
    set used 0.0
    foreach cell $cells {
      lassign [centre [$cell getBBox]] x y
      if {$x > [$zone xMin] && $x < [$zone xMax] && $y > [$zone yMin] && $y < [$zone yMax]} {
        set used [expr {$used + [box_area [$cell getBBox]]}]
      }
    }
    if {$free <= 0} {
      error "channel after [[lindex $row $i] getName] has no rows"
    }
    set density [expr {$used / $free}]
    set worst [expr {max($worst, $density)}]
    regexp {(u_tage_t\d+|u_bimodal|u_sc_w\d)} [[lindex $row $i] getName] -> west_table
    regexp {(u_tage_t\d+|u_bimodal|u_sc_w\d)} [[lindex $row [expr {$i + 1}]] getName] -> east_table
    lappend figures [format "%s|%s %.0f%%" $west_table $east_table [expr {100 * $density}]]
  }
  list [expr {$worst <= $channel_density_limit}] "[join $figures {, }]; limit [expr {round(100 * $channel_density_limit)}]%"
}

if {$failures} {
  puts "floorplan check: $failures items failed"
  exit 1
}
puts "floorplan check: every item passed"
