# Scan chains stitched in placement order

source [file join [file dirname [info script]] setup.tcl]
read_stage spares

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

proc new_cell {master_name name location} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $location 0] - [$master getWidth] / 2}] \
    [expr {[lindex $location 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_location {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Shortens a path of {inst clock x y} entries between two fixed points by
# reversing stretches of it where that saves wire (2-opt, within a window)
proc shorten {entries start end} {
  set points [concat [list [concat {{} {}} $start]] $entries [list [concat {{} {}} $end]]]
  set last [expr {[llength $points] - 2}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] - - ax ay
      lassign [lindex $points $i] - - bx by
      set limit [expr {min($last, $i + 60)}]
      for {set j [expr {$i + 1}]} {$j <= $limit} {incr j} {
        lassign [lindex $points $j] - - cx cy
        lassign [lindex $points [expr {$j + 1}]] - - dx dy
        set before [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)}]
        if {$after < $before} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          lassign [lindex $points $i] - - bx by
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lrange $points 1 end-1]
}

# Flops of core_clk and port_clk
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni {core_clk port_clk}} {
    error "scan_stitch: scan flop [$inst getName] is clocked by '$clock'"
  }
  lappend flops [concat [list $inst $clock] [centre $inst]]
}
set count [llength $flops]

# Synchronizers, found by the flop names of their module. A chain must leave a
# first stage only into its own second stage, so the two stages are ordered
# as one unit {instances clock x y}, first stage first.
set sync_stages {stage1 stage2}
set stages {}
foreach entry $flops {
  set name [[lindex $entry 0] getName]
  if {[regexp {^(.+)\.(\w+?)(\$.*)?$} $name -> prefix stage] && $stage in $sync_stages} {
    dict set stages $prefix $stage $entry
  }
}
set paired {}
dict for {prefix found} $stages {
  if {[dict size $found] != [llength $sync_stages]} {
    error "scan_stitch: synchronizer $prefix has only [dict keys $found] on the chains"
  }
  set first [dict get $found [lindex $sync_stages 0]]
  set second [dict get $found [lindex $sync_stages 1]]
  if {[lindex $first 1] ne [lindex $second 1]} {
    error "scan_stitch: the stages of synchronizer $prefix have different clocks"
  }
  dict set paired [lindex $first 0] [list [list [lindex $first 0] [lindex $second 0]] [lindex $first 1] \
    [expr {([lindex $first 2] + [lindex $second 2]) / 2}] [expr {([lindex $first 3] + [lindex $second 3]) / 2}]]
  dict set paired [lindex $second 0] ""
}
set units {}
foreach entry $flops {
  set inst [lindex $entry 0]
  if {![dict exists $paired $inst]} {
    lappend units [lreplace $entry 0 0 [list $inst]]
  } elseif {[dict get $paired $inst] ne ""} {
    lappend units [dict get $paired $inst]
  }
}
puts "scan_stitch: [dict size $stages] synchronizers kept in stage order"

# Chains take horizontal stripes of equal flop count. Stripes go to chains in
# the order of their scan_in pins on the west edge, lowest first.
set chain_count 24
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend ports [list $chain [lindex [port_location "scan_in\[$chain\]"] 1]]
}
set chains_by_height {}
foreach port [lsort -integer -index 1 $ports] {
  lappend chains_by_height [lindex $port 0]
}

# Every chain carries a core_clk spare flop for a later metal-only change.
# The spares sit on the cluster rows, which the stripes do not follow, so
# each stripe keeps one place for a spare. The spares are matched to the
# stripes in height order, with the least total distance from each spare to
# its stripe's band, and the rest join the other flops.
set spare_flops {}
foreach row [read_spare_table $results_dir/spares.tsv] {
  if {[dict get $row kind] eq "flop" && [dict get $row domain] eq "core_clk"} {
    dict set spare_flops [dict get $row instance] 1
  }
}
set spare_units {}
set other_units {}
foreach unit $units {
  if {[llength [lindex $unit 0]] == 1 && [dict exists $spare_flops [[lindex $unit 0 0] getName]]} {
    lappend spare_units $unit
  } else {
    lappend other_units $unit
  }
}
if {[llength $spare_units] != [dict size $spare_flops] || [llength $spare_units] < $chain_count} {
  error "scan_stitch: [llength $spare_units] of [dict size $spare_flops] core_clk spare flops found for $chain_count chains"
}
set spare_units [lsort -integer -index 3 $spare_units]
set base [expr {$count / $chain_count}]
set extra [expr {$count % $chain_count}]

# Bands of the stripes without the spares
set queue [lsort -integer -index 3 [lsort -integer -index 2 $other_units]]
set bands {}
set position 0
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set size [expr {$base + ($stripe < $extra) - 1}]
  set filled 0
  set low ""
  while {$filled < $size && $position < [llength $queue]} {
    set unit [lindex $queue $position]
    incr filled [llength [lindex $unit 0]]
    if {$low eq ""} {
      set low [lindex $unit 3]
    }
    set high [lindex $unit 3]
    incr position
  }
  lappend bands [list $low $high]
}

proc band_distance {band y} {
  lassign $band low high
  return [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
}

# Least cost of matching the first k stripes among the first s spares
set spare_count [llength $spare_units]
for {set s 0} {$s <= $spare_count} {incr s} {
  set cost(0,$s) 0
}
for {set k 1} {$k <= $chain_count} {incr k} {
  set cost($k,[expr {$k - 1}]) ""
  for {set s $k} {$s <= $spare_count} {incr s} {
    set skip $cost($k,[expr {$s - 1}])
    set take [expr {$cost([expr {$k - 1}],[expr {$s - 1}]) + [band_distance [lindex $bands [expr {$k - 1}]] [lindex $spare_units [expr {$s - 1}] 3]]}]
    set cost($k,$s) [expr {$skip eq "" || $take <= $skip ? $take : $skip}]
    set took($k,$s) [expr {$skip eq "" || $take <= $skip}]
  }
}
set stripe_spare {}
set s $spare_count
for {set k $chain_count} {$k > 0} {incr k -1} {
  while {!$took($k,$s)} {
    incr s -1
  }
  incr s -1
  dict set stripe_spare [expr {$k - 1}] [lindex $spare_units $s]
}
set detours [lmap {stripe unit} $stripe_spare {expr {[band_distance [lindex $bands $stripe] [lindex $unit 3]] / double($dbu)}}]
foreach unit $spare_units {
  if {$unit ni [dict values $stripe_spare]} {
    lappend other_units $unit
  }
}
puts [format "scan_stitch: %d of %d core_clk spare flops matched one to a stripe, %.1f um from the stripe's band at most, %.1f um in all" \
  $chain_count $spare_count [tcl::mathfunc::max {*}$detours] [tcl::mathop::+ {*}$detours]]

# A stripe with one place left takes the next single flop, so that a
# synchronizer never makes two chains differ by more than one flop.
set queue [lsort -integer -index 3 [lsort -integer -index 2 $other_units]]
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set size [expr {$base + ($stripe < $extra) - 1}]
  set members {}
  set filled 0
  while {$filled < $size} {
    set pick 0
    while {[llength [lindex $queue $pick 0]] > $size - $filled} {
      if {[incr pick] >= [llength $queue]} {
        error "scan_stitch: stripe $stripe cannot be filled to $size flops"
      }
    }
    set unit [lindex $queue $pick]
    set queue [lreplace $queue $pick $pick]
    lappend members $unit
    incr filled [llength [lindex $unit 0]]
  }
  set members [lsort -integer -index 3 [concat $members [list [dict get $stripe_spare $stripe]]]]

  # Out along the lower half, back along the upper, so both ends are west
  set half [expr {([llength $members] + 1) / 2}]
  set lower [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 2 [lrange $members $half end]]
  set path [concat $lower $upper]

  # The scan ports are timed on core_clk, so every chain starts and ends on
  # core_clk flops. A port_clk flop at the head misses hold in shift mode, and
  # one at the tail drives scan_out across the clocks. The port_clk flops go in
  # as one stretch, with a lockup latch either side, between the two core_clk
  # flops where they add the least wire.
  set chain [lindex $chains_by_height $stripe]
  set port_part [lsearch -all -inline -index 1 $path port_clk]
  set core_part [lsearch -all -inline -index 1 $path core_clk]
  set scan_in_place [port_location "scan_in\[$chain\]"]
  set scan_out_place [port_location "scan_out\[$chain\]"]
  set core_part [shorten $core_part $scan_in_place $scan_out_place]
  if {[llength $port_part]} {
    if {[llength $core_part] < 2} {
      error "scan_stitch: chain $chain has [llength $core_part] core_clk units around its port_clk flops"
    }
    set sum_x 0
    set sum_y 0
    foreach unit $port_part {
      set sum_x [expr {$sum_x + [lindex $unit 2]}]
      set sum_y [expr {$sum_y + [lindex $unit 3]}]
    }
    set port_x [expr {$sum_x / [llength $port_part]}]
    set port_y [expr {$sum_y / [llength $port_part]}]
    set best ""
    for {set i 0} {$i + 1 < [llength $core_part]} {incr i} {
      lassign [lindex $core_part $i] - - ax ay
      lassign [lindex $core_part [expr {$i + 1}]] - - bx by
      set detour [expr {abs($ax - $port_x) + abs($ay - $port_y) + abs($port_x - $bx) + abs($port_y - $by)
        - abs($ax - $bx) - abs($ay - $by)}]
      if {$best eq "" || $detour < $best} {
        set best $detour
        set split $i
      }
    }
    set head [lrange $core_part 0 $split]
    set tail [lrange $core_part [expr {$split + 1}] end]
    set port_part [shorten $port_part [lrange [lindex $head end] 2 3] [lrange [lindex $tail 0] 2 3]]
    set sequence [concat $head $port_part $tail]
  } else {
    set sequence $core_part
  }

  # One entry {inst clock x y} a flop, synchronizer stages in order
  set order {}
  foreach unit $sequence {
    foreach inst [lindex $unit 0] {
      lappend order [concat [list $inst [lindex $unit 1]] [centre $inst]]
    }
  }
  set chain_order($chain) $order
}
if {[llength $queue]} {
  error "scan_stitch: [llength $queue] flops are left over after the stripes"
}

# Stitch. Chains invert at every flop, since SDFH has only QN. A lockup latch,
# open while the launching clock is low, sits wherever the clock changes.
set lockups 0
set records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [new_net "scan_in_net_$chain"]
    $scan_in connect $previous
  }
  set previous_clock ""
  set previous_inst ""
  set elements {}
  foreach entry $chain_order($chain) {
    lassign $entry inst clock x y
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set location [centre $previous_inst]
      set latch [new_cell DLLx1_ASAP7_75t_R lockup_$lockups $location]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [new_net "lockup_net_$lockups"]
      [$latch findITerm Q] connect $previous
      lappend elements [list [$latch getName] D Q]
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "scan_net_[$inst getName]"]
      $qn connect $previous
    }
    lappend elements [list [$inst getName] SI QN]
    set previous_clock $clock
    set previous_inst $inst
  }

  # Synthesis drives each scan output low, through a port buffer or straight
  # from a tie cell. A port buffer is given the chain's end instead, and a tie
  # cell is replaced by a new buffer.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [new_net "scan_out_net_$chain"]
    $scan_out connect $out_net
  }
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set location [port_location "scan_out\[$chain\]"]
    set location [list [expr {max([lindex $location 0], [$core xMin] + 2 * $dbu)}] [lindex $location 1]]
    set buffer [new_cell BUFx2_ASAP7_75t_R scan_out_buf_$chain $location]
    [$buffer findITerm Y] connect $out_net
  }
  [$buffer findITerm A] connect $previous
  lappend records [list $chain $elements]
}

# Splits {item x y ...} entries into compact groups of at most size entries,
# halving the longer side of their box each time
proc bisect {entries size} {
  set count [llength $entries]
  if {$count <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set groups [expr {($count + $size - 1) / $size}]
  set split [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $size] [bisect [lrange $sorted $split end] $size]]
}

# scan_en tree: a leaf buffer for each compact group of up to 24 flops, a
# branch buffer for each group of up to 8 leaves, and a root at the port.
# Groups follow placement rather than chain order, because a group of chain
# neighbours can stretch across the die and its net then crowds the router
# where the logic is densest.
set scan_en [$block findBTerm scan_en]
set root_net [$scan_en getNet]
if {$root_net eq "NULL"} {
  set root_net [new_net scan_en_net]
  $scan_en connect $root_net
}
# The root drives the trunk to every branch across the core. An x4 root left the far branches at
# 0.321 ns of slew at SS, just over the 0.32 ns limit, so the root is an x8.
set root [new_cell BUFx8_ASAP7_75t_R scan_en_root [list [expr {[$core xMin] + 3 * $dbu}] [lindex [port_location scan_en] 1]]]
[$root findITerm A] connect $root_net
set trunk [new_net scan_en_trunk]
[$root findITerm Y] connect $trunk

set flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach entry $chain_order($chain) {
    lappend flops [list [lindex $entry 0] [lindex $entry 2] [lindex $entry 3]]
  }
}

proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

set leaves {}
foreach group [bisect $flops 24] {
  set index [llength $leaves]
  set place [group_centre $group]
  set leaf [new_cell BUFx4_ASAP7_75t_R scan_en_leaf_$index $place]
  set leaf_net [new_net scan_en_leaf_net_$index]
  [$leaf findITerm Y] connect $leaf_net
  foreach entry $group {
    [[lindex $entry 0] findITerm SE] connect $leaf_net
  }
  lappend leaves [concat [list $leaf] $place]
}

set branches 0
foreach group [bisect $leaves 8] {
  set branch [new_cell BUFx4_ASAP7_75t_R scan_en_branch_$branches [group_centre $group]]
  [$branch findITerm A] connect $trunk
  set branch_net [new_net scan_en_branch_net_$branches]
  [$branch findITerm Y] connect $branch_net
  foreach entry $group {
    [[lindex $entry 0] findITerm A] connect $branch_net
  }
  incr branches
}
puts "scan_stitch: scan_en tree of $branches branches and [llength $leaves] leaves"
global_connect

# Chain figures, wire counted between cell centres and ports
set wires {}
foreach record $records {
  lassign $record chain elements
  set here [port_location "scan_in\[$chain\]"]
  set wire 0
  set flop_count 0
  foreach element $elements {
    set next [centre [$block findInst [lindex $element 0]]]
    set wire [expr {$wire + abs([lindex $next 0] - [lindex $here 0]) + abs([lindex $next 1] - [lindex $here 1])}]
    set here $next
    if {[lindex $element 1] eq "SI"} {
      incr flop_count
    }
  }
  set next [port_location "scan_out\[$chain\]"]
  set wire [expr {$wire + abs([lindex $next 0] - [lindex $here 0]) + abs([lindex $next 1] - [lindex $here 1])}]
  lappend wires [expr {double($wire) / $dbu}]
  puts [format "scan_stitch: chain %2d  %4d flops  %7.1f um" $chain $flop_count [lindex $wires end]]
}
set mean [expr {[tcl::mathop::+ {*}$wires] / [llength $wires]}]
puts [format "scan_stitch: %d flops, %d lockup latches, %d scan_en leaves, wire mean %.1f um, longest %.2f of the mean" \
  $count $lockups [llength $leaves] $mean [expr {[tcl::mathfunc::max {*}$wires] / $mean}]]

# Scan definition in the SCANCHAINS form of DEF
set scandef [open $results_dir/scan_stitch.scandef w]
puts $scandef "VERSION 5.8 ;"
puts $scandef "DIVIDERCHAR \"/\" ;"
puts $scandef "BUSBITCHARS \"\[\]\" ;"
puts $scandef "DESIGN [$block getName] ;"
puts $scandef ""
puts $scandef "SCANCHAINS $chain_count ;"
foreach record $records {
  lassign $record chain elements
  puts $scandef "  - chain_$chain"
  puts $scandef "    + START PIN scan_in\[$chain\]"
  puts $scandef "    + ORDERED"
  foreach element $elements {
    lassign $element name in out
    puts $scandef "      $name ( IN $in ) ( OUT $out )"
  }
  puts $scandef "    + STOP PIN scan_out\[$chain\] ;"
}
puts $scandef "END SCANCHAINS"
puts $scandef ""
puts $scandef "END DESIGN"
close $scandef

# Every endpoint timed now, scan pins included
set unconstrained [unconstrained_endpoints]
if {[llength $unconstrained]} {
  error "scan_stitch: [llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

save_stage scan_stitch
