# Spare cells in the base layers, for metal-only changes

source [file join [file dirname [info script]] setup.tcl]
read_stage place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set reports $results_dir/reports
file mkdir $reports

# Logic ties
# The tie check runs from this stage on, and synthesis hangs every constant of
# the logic on one tie cell, so each constant load gets a tie of its own here.
repair_logic_ties

# Cells of a cluster. The kit has no MUX2, so AO22 stands in for it. The buffer is x4,
# because a metal-only change takes it to repeat a long net, where an x2 on a 100 um segment
# costs about 90 ps.
set gate_masters {
  inv INVx1_ASAP7_75t_L buf BUFx4f_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L
}
set masters [dict merge $gate_masters {flop SDFHx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L}]
dict for {kind master_name} $masters {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spares: no master $master_name"
  }
}

# Three rows about the cluster's point, each with a tie cell for the 7 or 8
# inputs of its own row
set cluster_rows {
  1 {flop tielo nand2 ao22}
  0 {inv buf tielo nor2 and2 or2}
  -1 {aoi21 tielo oai21 xor2}
}
set port_rows {0 {flop tielo}}

# Lattice over the core. At a 20 um pitch the farthest point of a lattice
# cell is 14.2 um from its centre.
set pitch 20.0
set coverage_limit 15.0
set port_limit 15.0
set port_flop_count 4

# Free sites
# Row pieces by their y, and the spans that fixed cells, macros with their
# halos and placement blockages take in each row
set row_height ""
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_ys [lsort -integer [dict keys $rows_at]]
set taken {}

proc take {x1 y1 x2 y2} {
  global row_ys row_height taken
  foreach row_y $row_ys {
    if {$row_y < $y2 && $row_y + $row_height > $y1} {
      dict lappend taken $row_y [list $x1 $x2]
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The free place nearest to x y for a cell of the given width, on a site of a
# row, as {x y orientation}
proc free_spot {x y width} {
  global rows_at row_ys taken
  set best ""
  set best_cost ""
  foreach entry [lsort -integer -index 0 [lmap row_y $row_ys {list [expr {abs($row_y - $y)}] $row_y}]] {
    lassign $entry rise row_y
    if {$best_cost ne "" && $rise >= $best_cost} {
      break
    }
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
    foreach piece [dict get $rows_at $row_y] {
      lassign $piece row_x1 row_x2 site orient
      set gap_start $row_x1
      foreach span [concat $spans [list [list $row_x2 $row_x2]]] {
        lassign $span span_x1 span_x2
        set gap_end [expr {min($span_x1, $row_x2)}]
        if {$gap_end - $gap_start >= $width} {
          set low [expr {int(ceil(double($gap_start - $row_x1) / $site))}]
          set high [expr {int(floor(double($gap_end - $width - $row_x1) / $site))}]
          set step [expr {min(max(round(double($x - $row_x1) / $site), $low), $high)}]
          if {$low <= $high} {
            set spot_x [expr {$row_x1 + $step * $site}]
            set cost [expr {abs($spot_x - $x) + $rise}]
            if {$best_cost eq "" || $cost < $best_cost} {
              set best [list $spot_x $row_y $orient]
              set best_cost $cost
            }
          }
        }
        set gap_start [expr {max($gap_start, $span_x2)}]
        if {$gap_start >= $row_x2} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site for a cell of [expr {double($width) / $::dbu}] um"
  }
  return $best
}

# Places a group of rows of cells about x y. Each row of the group goes as
# one block to the free place nearest to its own, and its cells are fixed.
# Returns the rows, each as a dict of kind and instance. A group with a tie
# cell in several rows numbers them from the top row down.
proc place_group {prefix group x y} {
  global db block masters row_height taken core
  set anchor_y [expr {[$core yMin] + $row_height * int(floor(double($y - [$core yMin]) / $row_height))}]
  set tie_rows [llength [lsearch -all [dict values $group] *tielo*]]
  set tie_index 0
  set placed {}
  foreach {offset kinds} $group {
    set width 0
    foreach kind $kinds {
      incr width [[$db findMaster [dict get $masters $kind]] getWidth]
    }
    lassign [free_spot [expr {$x - $width / 2}] [expr {$anchor_y + $offset * $row_height}] $width] spot_x spot_y orient
    dict lappend taken $spot_y [list $spot_x [expr {$spot_x + $width}]]
    set row {}
    foreach kind $kinds {
      set name ${prefix}_$kind
      if {$kind eq "tielo" && $tie_rows > 1} {
        set name ${prefix}_tielo_$tie_index
        incr tie_index
      }
      set master [$db findMaster [dict get $masters $kind]]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $spot_x $spot_y
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      if {[$box xMin] != $spot_x || [$box yMin] != $spot_y} {
        error "spares: [$inst getName] landed at ([$box xMin] [$box yMin]), not ($spot_x $spot_y)"
      }
      dict set row $kind $inst
      incr spot_x [$master getWidth]
    }
    lappend placed $row
  }
  return $placed
}

# Every gate input of a row and a flop's D on the row's own tie cell (net
# spare_c05_low_1 for spare_c05_tielo_1). Gate outputs stay open. Gates, tie
# cells and tie nets are kept from the repairs, flops are not, because the tree
# builder stops at a flop that it may not touch.
proc wire_row {row clock_net} {
  global block
  set tie [dict get $row tielo]
  set low [odb::dbNet_create $block [string map {_tielo _low} [$tie getName]]]
  [$tie findITerm L] connect $low
  dict for {kind inst} $row {
    if {$kind eq "flop"} {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $clock_net
      continue
    }
    foreach iterm [signal_iterms $inst INPUT] {
      $iterm connect $low
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
}

# Cluster points
# Lattice points that fall on a macro or its halo move to the nearest row, in
# a channel or beside the macro. A moved point within half a pitch of a
# cluster already placed is dropped.
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set columns [expr {max(1, round($core_width / $pitch))}]
set lines [expr {max(1, round($core_height / $pitch))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $lines}]

proc nearest_row_point {x y} {
  global rows_at row_height
  set best ""
  dict for {row_y pieces} $rows_at {
    foreach piece $pieces {
      lassign $piece row_x1 row_x2
      set near_x [expr {min(max($x, $row_x1), $row_x2)}]
      set near_y [expr {min(max($y, $row_y), $row_y + $row_height - 1)}]
      set distance [expr {hypot($near_x - $x, $near_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $near_x $near_y $distance]
      }
    }
  }
  return $best
}

set points {}
set moved 0
set dropped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x * $dbu)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * $step_y * $dbu)}]
    lassign [nearest_row_point $x $y] near_x near_y distance
    if {$distance > 0} {
      incr moved
      set crowded 0
      foreach point $points {
        if {hypot([lindex $point 0] - $near_x, [lindex $point 1] - $near_y) < $pitch * $dbu / 2} {
          set crowded 1
        }
      }
      if {$crowded} {
        incr dropped
        continue
      }
    }
    lappend points [list $near_x $near_y]
  }
}

# Clusters
set core_clock [[$block findBTerm core_clk] getNet]
set port_clock [[$block findBTerm port_clk] getNet]
set table {}
set cluster_list {}
set index 0
foreach point $points {
  set cluster [format c%02d $index]
  foreach row [place_group spare_$cluster $cluster_rows {*}$point] {
    wire_row $row $core_clock
    dict for {kind inst} $row {
      lappend table [list $inst $cluster $kind [expr {$kind eq "flop" ? "core_clk" : "none"}]]
    }
  }
  lappend cluster_list [list $cluster {*}$point]
  incr index
}

# Port spares
# The register port's pin registers are the port_clk flops of
# u_regport_port. They are split by height into as many groups as there are
# port spares, and each group's centre gets a flop with a tie cell of its own.
set pin_registers {}
foreach inst [$block getInsts] {
  if {[string match u_regport_port.* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
      && [clock_source [$inst findITerm CLK]] eq "port_clk"} {
    lappend pin_registers [list $inst {*}[inst_centre $inst]]
  }
}
if {[llength $pin_registers] < $port_flop_count} {
  error "spares: [llength $pin_registers] port_clk flops found in u_regport_port"
}
set pin_registers [lsort -real -index 2 $pin_registers]
for {set group 0} {$group < $port_flop_count} {incr group} {
  set first [expr {$group * [llength $pin_registers] / $port_flop_count}]
  set last [expr {($group + 1) * [llength $pin_registers] / $port_flop_count - 1}]
  set members [lrange $pin_registers $first $last]
  set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members])}]
  set cluster p$group
  foreach row [place_group spare_$cluster $port_rows $x $y] {
    wire_row $row $port_clock
    dict for {kind inst} $row {
      lappend table [list $inst $cluster $kind [expr {$kind eq "flop" ? "port_clk" : "none"}]]
    }
  }
}
global_connect

# Reference table for the later stages and the metal-only change
set file [open $results_dir/spares.tsv w]
puts $file [join $spare_columns \t]
foreach entry $table {
  lassign $entry inst cluster kind domain
  lassign [$inst getLocation] x y
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] $cluster $kind \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
    [def_orient [$inst getOrient]] $domain] \t]
}
close $file

# Coverage of the standard-cell area, sampled every 20 sites along the middle
# of each row and at its ends. A legal cell's centre lies on such a line, so
# no cell of any legal placement lies farther from a cluster.
proc site_coverage {clusters} {
  global rows_at row_height dbu
  set straight {0.0 0.0 0.0}
  set manhattan {0.0 0.0 0.0}
  dict for {row_y pieces} $rows_at {
    set y [expr {($row_y + $row_height / 2.0) / $dbu}]
    foreach piece $pieces {
      lassign $piece row_x1 row_x2 site
      set samples {}
      for {set x $row_x1} {$x < $row_x2} {incr x [expr {20 * $site}]} {
        lappend samples [expr {double($x) / $dbu}]
      }
      lappend samples [expr {double($row_x2) / $dbu}]
      foreach x $samples {
        set near_straight ""
        set near_manhattan ""
        foreach cluster $clusters {
          lassign $cluster - cx cy
          set distance [expr {hypot($cx - $x, $cy - $y)}]
          if {$near_straight eq "" || $distance < $near_straight} {
            set near_straight $distance
          }
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$near_manhattan eq "" || $distance < $near_manhattan} {
            set near_manhattan $distance
          }
        }
        if {$near_straight > [lindex $straight 0]} {
          set straight [list $near_straight $x $y]
        }
        if {$near_manhattan > [lindex $manhattan 0]} {
          set manhattan [list $near_manhattan $x $y]
        }
      }
    }
  }
  return [list $straight $manhattan]
}

# Report
set figures [spare_figures]
lassign [site_coverage [dict get $figures clusters]] site_straight site_manhattan
set synthesized 0
set channel [open $::env(NETLIST)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*([A-Za-z_]\w*)\s+\S+\s*\(} $line -> cell] && $cell ne "module"} {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: $cell of the netlist is no known master"
    }
    if {![$master isBlock]} {
      incr synthesized
    }
  }
}
close $channel
set kinds {}
foreach entry $table {
  dict incr kinds [lindex $entry 2]
}
set gates [expr {[llength $cluster_list] * [dict size $gate_masters]}]
set tie_most {0 ""}
foreach entry $table {
  lassign $entry inst cluster kind
  if {$kind eq "tielo"} {
    set loads [net_loads [[$inst findITerm L] getNet]]
    if {$loads > [lindex $tie_most 0]} {
      set tie_most [list $loads [$inst getName]]
    }
  }
}

set lines_out {}
lappend lines_out "Spare cells placed after global placement"
lappend lines_out ""
lappend lines_out [format "Clusters          %d, from a lattice of %d x %d points at a pitch of %.2f x %.2f um" \
  [llength $cluster_list] $columns $lines $step_x $step_y]
lappend lines_out [format "Lattice points    %d moved off macros and halos to the nearest row, %d of them dropped beside a cluster" \
  $moved $dropped]
lappend lines_out "Cells by kind     [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
lappend lines_out [format "Tie cells         %d in each cluster, at most %d inputs on one (%s)" \
  [llength [lsearch -all [dict values $cluster_rows] *tielo*]] {*}$tie_most]
lappend lines_out [format "Gates             %d, %.2f%% of the %d synthesized cells (all %d spares %.2f%%)" \
  $gates [expr {100.0 * $gates / $synthesized}] $synthesized [llength $table] [expr {100.0 * [llength $table] / $synthesized}]]
lappend lines_out ""
lappend lines_out "Distances in um to the centre of a cluster's bounding box, from a cell's centre or a row site"
lappend lines_out [format "Farthest row site from a cluster, straight line     %6.2f  at (%.2f %.2f)" {*}$site_straight]
lappend lines_out [format "Farthest row site from a cluster, Manhattan         %6.2f  at (%.2f %.2f)" {*}$site_manhattan]
lappend lines_out "Logic cells as globally placed, [dict get $figures off_rows] of them still on a macro or halo and left out"
lassign [dict get $figures straight] name distance cluster
lappend lines_out [format "Farthest logic cell from a cluster, straight line   %6.2f  %s (%s)" $distance $name $cluster]
lassign [dict get $figures manhattan] name distance cluster
lappend lines_out [format "Farthest logic cell from a cluster, Manhattan       %6.2f  %s (%s)" $distance $name $cluster]
lassign [dict get $figures from_flop] name distance flop
lappend lines_out [format "Farthest logic cell from a core_clk spare flop      %6.2f  %s (%s)" $distance $name $flop]
lassign [dict get $figures from_port_flop] name distance flop
lappend lines_out [format "Farthest of %d port_clk registers from a port spare %6.2f  %s (%s)" \
  [dict get $figures port_registers] $distance $name $flop]
set far_ports 0
foreach entry [dict get $figures port_spares] {
  lassign $entry flop distance register
  lappend lines_out [format "%-16s from the nearest pin register       %6.2f  %s" $flop $distance $register]
  if {$distance > $port_limit} {
    incr far_ports
  }
}
lappend lines_out ""
lappend lines_out "Cluster centres  x um      y um"
foreach cluster [dict get $figures clusters] {
  lappend lines_out [format "%-16s %8.3f  %8.3f" {*}$cluster]
}
set file [open $reports/spares.rpt w]
puts $file [join $lines_out \n]
close $file
puts [join [lrange $lines_out 0 19] \n]

if {[lindex $site_straight 0] > $coverage_limit} {
  error [format "spares: a row site lies %.2f um from the nearest cluster, over %.1f um" [lindex $site_straight 0] $coverage_limit]
}
if {$far_ports} {
  error "spares: $far_ports port spares lie over $port_limit um from the register port"
}

save_stage spares
