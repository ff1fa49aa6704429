# Spare cell table of the final layout, for metal-only changes

set table_name $::env(TABLE)
set problems 0

proc fail {message} {
  incr ::problems
  puts "spare_table: $message  FAIL"
}

proc stop {message} {
  puts "spare_table: FAIL, $message"
  exit 1
}

if {![file readable $::env(LAYOUT_DB)]} {
  stop "$::env(LAYOUT_DB) is missing"
}
source [file join [file dirname [info script]] .. setup.tcl]
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Spares as the spare stage listed them
set list_name $::env(SPARE_LIST)
if {![file readable $list_name]} {
  stop "$list_name is missing"
}
set file [open $list_name]
set list_lines [split [string trimright [read $file] \n] \n]
close $file
set columns [split [lindex $list_lines 0] \t]
foreach column {instance cell cluster kind} {
  set position($column) [lsearch -exact $columns $column]
  if {$position($column) < 0} {
    stop "$list_name has no column $column"
  }
}
set listed {}
set line_number 1
foreach line [lrange $list_lines 1 end] {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != [llength $columns]} {
    stop "$list_name:$line_number has [llength $fields] fields, not [llength $columns]"
  }
  if {[dict exists $listed [lindex $fields $position(instance)]]} {
    stop "$list_name:$line_number lists [lindex $fields $position(instance)] again"
  }
  dict set listed [lindex $fields $position(instance)] [list [lindex $fields $position(cluster)] \
    [lindex $fields $position(kind)] [lindex $fields $position(cell)]]
}
if {![dict size $listed]} {
  stop "$list_name lists no spares"
}

# Each spare of the list in the layout with its cell, and every spare of the layout in the list
dict for {name entry} $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name of $list_name is not in the layout"
  } elseif {[[$inst getMaster] getName] ne [lindex $entry 2]} {
    fail "$name is a [[$inst getMaster] getName] in the layout, $list_name has [lindex $entry 2]"
  }
}
foreach name [dict keys [spare_cells]] {
  if {![dict exists $listed $name]} {
    fail "$name is not in $list_name"
  }
}
if {$problems} {
  stop "$problems problems in $::env(LAYOUT_DB) against $list_name, no table written"
}

# Kinds by cell: tie cells, flops and gates
proc kind_class {cell} {
  if {[string match TIE* $cell]} {
    return tie
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return flop
  }
  return gate
}

# Every cluster of a group holds the kinds that most of the group's clusters hold, a kind
# such as the tie cell possibly more than once
set clusters {}
set kind_cells {}
dict for {name entry} $listed {
  lassign $entry cluster kind cell
  dict lappend clusters $cluster $kind
  dict set kind_cells $kind $cell
}
foreach group {c p} {
  set sets {}
  dict for {cluster kinds} $clusters {
    if {[string index $cluster 0] eq $group} {
      dict incr sets [lsort $kinds]
    }
  }
  set group_kinds($group) {}
  set most 0
  dict for {kinds number} $sets {
    if {$number > $most} {
      set group_kinds($group) $kinds
      set most $number
    }
  }
}
dict for {cluster kinds} $clusters {
  set expected $group_kinds([string index $cluster 0])
  if {[lsort $kinds] ne $expected} {
    fail "cluster $cluster holds [lsort $kinds], not $expected"
  }
}
set core_clusters [llength [lsearch -all [dict keys $clusters] c*]]
set port_clusters [llength [lsearch -all [dict keys $clusters] p*]]
if {!$core_clusters || !$port_clusters} {
  fail "$core_clusters clusters and $port_clusters port groups of spares found"
}
set tie_cells {}
dict for {name entry} $listed {
  if {[kind_class [lindex $entry 2]] eq "tie"} {
    lappend tie_cells $name
  }
}

# A spare is in use once a metal change has taken one of its pins off its tie cells, or given its
# output a load. Tie cells are never counted.
proc spare_in_use {inst class} {
  if {$class eq "tie"} {
    return 0
  }
  foreach iterm [signal_iterms $inst INPUT] {
    if {$class eq "flop" && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver eq "" || [[$driver getInst] getName] ni $::tie_cells} {
      return 1
    }
  }
  if {$class ne "flop"} {
    foreach iterm [signal_iterms $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [net_loads $net]} {
        return 1
      }
    }
  }
  return 0
}

set rows {}
set used 0
foreach name [lsort -dictionary [dict keys $listed]] {
  lassign [dict get $listed $name] cluster kind cell
  set inst [$block findInst $name]
  set class [kind_class $cell]
  set use ""
  if {[spare_in_use $inst $class]} {
    set use $::env(RELEASE)
    incr used
  }
  set domain none
  if {$class eq "flop"} {
    set domain [clock_source [$inst findITerm CLK]]
    set wanted [expr {[string match c* $cluster] ? "core_clk" : "port_clk"}]
    if {$domain ne $wanted} {
      fail "$name is clocked by '$domain', not by $wanted"
    }
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name [[$inst getMaster] getName] [format %.3f [expr {$x / $dbu}]] \
    [format %.3f [expr {$y / $dbu}]] [def_orient [$inst getOrient]] $domain $use]
}

set figures [spare_figures]
if {[dict get $figures off_rows]} {
  fail "[dict get $figures off_rows] cells lie off the rows"
}
if {$problems} {
  stop "$problems problems in $::env(LAYOUT_DB), no table written"
}

# Document
proc paragraph {words} {
  set text ""
  set line ""
  foreach word [regexp -all -inline {\S+} $words] {
    if {$line ne "" && [string length "$line $word"] > 99} {
      append text $line \n
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  return "$text$line\n\n"
}

# A simple table, each column as wide as its widest entry
proc simple_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text "$rule\n"
  foreach row [concat [list $header] [list {}] $rows] {
    if {![llength $row]} {
      append text "$rule\n"
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    append text [string trimright [join $cells "  "]] \n
  }
  return "$text$rule\n\n"
}

# Contents of a cluster in words, the gates in the order of the kit's usual families
set gate_order {inv buf nand2 nor2 and2 or2 aoi21 oai21 ao22 xor2}
set gate_words {inv inverter buf buffer}
set counts {1 one 2 two 3 three 4 four 5 five}

proc kinds_of {kinds class} {
  set found {}
  foreach kind $kinds {
    if {[kind_class [dict get $::kind_cells $kind]] eq $class} {
      lappend found $kind
    }
  }
  return $found
}

proc gate_kinds {kinds} {
  set gates [kinds_of $kinds gate]
  set known {}
  foreach kind $::gate_order {
    if {$kind in $gates} {
      lappend known $kind
    }
  }
  return [concat $known [lsort [lmap kind $gates {if {$kind in $::gate_order} continue; set kind}]]]
}

proc count_words {number singular plural {article a}} {
  if {$number == 1} {
    return "$article $singular"
  }
  return "[expr {[dict exists $::counts $number] ? [dict get $::counts $number] : $number}] $plural"
}

proc series {items} {
  if {[llength $items] < 2} {
    return [join $items]
  }
  return "[join [lrange $items 0 end-1] {, }] and [lindex $items end]"
}

# Tie cells of a group, as "a tie-low cell" or "three tie-low cells"
proc tie_words {kinds {article a}} {
  set ties {}
  foreach kind [kinds_of $kinds tie] {
    dict incr ties [expr {[string match TIEHI* [dict get $::kind_cells $kind]] ? "tie-high" : "tie-low"}]
  }
  return [series [lmap {type number} $ties {count_words $number "$type cell" "$type cells" $article}]]
}

proc flop_words {kinds} {
  return [count_words [llength [kinds_of $kinds flop]] "scan flop" "scan flops"]
}

set core_kinds $group_kinds(c)
set port_kinds $group_kinds(p)
set gates [gate_kinds $core_kinds]
set gate_names [lmap kind $gates {expr {[dict exists $gate_words $kind] ? [dict get $gate_words $kind] : [string toupper $kind]}}]
set cell_vts [lsort -unique [lmap {kind cell} $kind_cells {regsub {^.*_ASAP7_75t_} $cell {}}]]
set vt_words [expr {$cell_vts eq "L" ? ", all LVT" : ""}]
set core_ties [llength [kinds_of $core_kinds tie]]
set tie_highs [lmap kind [kinds_of [dict keys $kind_cells] tie] {if {![string match TIEHI* [dict get $kind_cells $kind]]} continue; set kind}]
set tied [expr {[llength $tie_highs] ? "tied to a constant" : "tied low"}]

set cell_count [llength $rows]
set gate_count [expr {$core_clusters * [llength $gates]}]
set text ".. Generated by flow/handoff/spare_table.tcl from the final layout (make spare_table). Do not edit.\n\n"
append text "Unst-BPU spare cells\n====================\n\n"
set contents "Each cluster holds one [series $gate_names], [flop_words $core_kinds] and [tie_words $core_kinds]$vt_words,
  which gives $gate_count spare gates in the block."
if {"ao22" in $gates} {
  append contents " The kit has no MUX2, so the AO22 serves as one."
}
append text [paragraph "The base layers of the block hold $cell_count spare cells, so that a logic fix can later be
  made in the metal layers alone. They stand in $core_clusters clusters spread over the standard-cell area, the
  channels between the macros included, and in $port_clusters groups beside the register port. $contents
  Each group at the register port holds [flop_words $port_kinds] and [tie_words $port_kinds its]."]
set tie_owner [expr {$core_ties == 1 ? "its cluster's tie cell" : "the tie cell in its own row of the cluster"}]
append text [paragraph "Every gate input is $tied by $tie_owner, and no tie cell drives more than
  $tie_fanout_limit inputs. Every gate output is left open.
  A flop's D is $tied as well. Its clock comes from the ``core_clk`` tree, or from the ``port_clk`` tree for the
  flops at the register port, and it is stitched into a scan chain like any other flop, at least one
  ``core_clk`` spare on every chain. The cells are fixed, and their names give the cluster and the kind
  (``spare_c05_nand2``, ``spare_p1_flop``), with the number of the row for a cluster's tie cells
  (``spare_c05_tielo_0`` in the top row). A metal-only change reconnects a gate's inputs and output, and a
  flop's D and Q, while its scan and clock pins stay where they are."]
if {$used} {
  append text [paragraph "Release $::env(RELEASE) uses $used of the spares, marked $::env(RELEASE) in the table below.
    The other [expr {$cell_count - $used}] stay as the base layers placed and tied them and are free for the next
    change."]
} else {
  append text [paragraph "No change uses a spare yet, so all $cell_count are free."]
}

append text "Distances\n---------\n\n"
append text [paragraph "Distances are measured in the final layout from a cell's centre, either to the centre of
  the bounding box of the nearest cluster or to the centre of the nearest spare flop, in a straight line and
  as the Manhattan distance that a route covers. Logic cells are all the standard cells but spares, taps and
  fillers. The pin registers of the register port are the ``port_clk`` flops of ``u_regport_port``."]
set figure_rows {}
set figure_titles {
  straight "Logic cell farthest from a cluster, straight line"
  manhattan "Logic cell farthest from a cluster, Manhattan"
  from_flop "Logic cell farthest from a ``core_clk`` spare flop, straight line"
  from_port_flop "``port_clk`` register farthest from a ``port_clk`` spare flop, straight line"
}
foreach {key title} $figure_titles {
  lassign [dict get $figures $key] name distance nearest
  if {$key in {straight manhattan}} {
    set nearest "cluster $nearest"
  } else {
    set nearest "``$nearest``"
  }
  lappend figure_rows [list $title [format %.2f $distance] "``[string map {\\ {}} $name]``" $nearest]
}
foreach entry [dict get $figures port_spares] {
  lassign $entry name distance register
  lappend figure_rows [list "Pin register nearest to ``$name``, straight line" [format %.2f $distance] \
    "``[string map {\\ {}} $register]``" "``$name``"]
}
append text ".. list-table:: Distances in the final layout\n   :header-rows: 1\n\n"
foreach row [concat {{Measure "Distance (um)" Cell Spare}} $figure_rows] {
  append text "   * - [lindex $row 0]\n"
  foreach cell [lrange $row 1 end] {
    append text "     - $cell\n"
  }
}
append text \n

append text "Cells\n-----\n\n"
append text [paragraph "The place of each cell is its origin in the DEF of the final layout, in um, with the DEF's
  orientation. Gates and tie cells have no clock domain. The last column names the release that uses a spare."]
append text [string trimright [simple_table {Instance Cell "X (um)" "Y (um)" Orientation "Clock domain" "Used by"} $rows]]\n

set file [open $table_name w]
puts -nonewline $file $text
close $file

if {[info exists ::env(DOCUMENT)]} {
  if {![file readable $::env(DOCUMENT)]} {
    stop "$::env(DOCUMENT) is missing"
  }
  set file [open $::env(DOCUMENT)]
  set committed [read $file]
  close $file
  if {$committed ne $text} {
    set committed_lines [split $committed \n]
    set lines [split $text \n]
    for {set number 0} {$number < max([llength $lines], [llength $committed_lines])} {incr number} {
      if {[lindex $committed_lines $number] ne [lindex $lines $number]} {
        break
      }
    }
    fail "$::env(DOCUMENT):[expr {$number + 1}] reads '[lindex $committed_lines $number]',\
      the layout gives '[lindex $lines $number]'"
    stop "$::env(DOCUMENT) is not the table of this layout, make spare_table rewrites it"
  }
}

puts "spare_table: PASS, $cell_count spares in $core_clusters clusters and $port_clusters port groups, $used in use, in $table_name"
