# Scan chain table of the final layout, for chip test

set scandef_name $::env(SCAN_DEFINITION)
set netlist_name $::env(NETLIST)
set table_name $::env(TABLE)
set chain_count 24
set problems 0

proc fail {message} {
  incr ::problems
  puts "chain_table: $message  FAIL"
}

proc stop {message} {
  puts "chain_table: FAIL, $message"
  exit 1
}

foreach input [list $::env(LAYOUT_DB) $scandef_name $netlist_name] {
  if {![file readable $input]} {
    stop "$input is missing"
  }
}

# Scan ports and instances of the final netlist
set file [open $netlist_name]
set netlist_text [read $file]
close $file
set netlist_cells {}
set netlist_ports {}
foreach line [split $netlist_text \n] {
  if {[regexp {^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(scan_in|scan_out)\s*;} $line -> direction high low port]} {
    dict set netlist_ports $port [list [string toupper $direction] $low $high]
  } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell name] && $cell ne "module"} {
    dict set netlist_cells [string range $name [string equal [string index $name 0] \\] end] $cell
  }
}
unset netlist_text
set netlist_flops [dict keys [dict filter $netlist_cells script {name cell} {regexp {^SDF[HL]} $cell}]]
puts "chain_table: $netlist_name holds [dict size $netlist_cells] instances, [llength $netlist_flops] of them scan flops"

# Scan definition
set file [open $scandef_name]
set lines [split [read $file] \n]
close $file
set declared ""
set chain ""
set chain_names {}
set line_number 0
foreach line $lines {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS) .* ;$} $line] || [regexp {^END (SCANCHAINS|DESIGN)$} $line]} {
    continue
  }
  if {[regexp {^DESIGN (\S+) ;$} $line -> design]} {
    continue
  }
  if {[regexp {^SCANCHAINS (\d+) ;$} $line -> declared]} {
    continue
  }
  if {[regexp {^- (\S+)$} $line -> chain]} {
    if {$chain in $chain_names} {
      stop "$scandef_name:$line_number: chain $chain is defined twice"
    }
    lappend chain_names $chain
    set start_port($chain) ""
    set stop_port($chain) ""
    set elements($chain) {}
    continue
  }
  if {$chain ne "" && $start_port($chain) eq "" && [regexp {^\+ START PIN (\S+)$} $line -> start_port($chain)]} {
    continue
  }
  if {$chain ne "" && $line eq "+ ORDERED"} {
    continue
  }
  if {$chain ne "" && $start_port($chain) ne "" && [regexp {^(\S+) \( IN (\w+) \) \( OUT (\w+) \)$} $line -> name in out]} {
    lappend elements($chain) [list $name $in $out]
    continue
  }
  if {$chain ne "" && $start_port($chain) ne "" && [regexp {^\+ STOP PIN (\S+) ;$} $line -> stop_port($chain)]} {
    set chain ""
    continue
  }
  stop "$scandef_name:$line_number: cannot read '$line'"
}
if {$chain ne ""} {
  stop "$scandef_name ends inside chain $chain"
}
puts "chain_table: $scandef_name declares $declared chains and defines [llength $chain_names]"

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {![info exists design] || $design ne [$block getName]} {
  fail "$scandef_name is not a scan definition of [$block getName]"
}
if {$declared ne $chain_count || [llength $chain_names] != $chain_count} {
  fail "$scandef_name declares $declared chains and defines [llength $chain_names], not $chain_count"
}

# Follows a net back through buffers and inverters, and through clock gates
# when gates is set, to the port or cell pin that drives it. Returns the
# driver's name (PORT or INSTANCE/PIN), the inverters passed and the cells.
proc trace {net gates} {
  set inversions 0
  set cells {}
  while {$net ne "NULL" && [llength $cells] < 200} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions $cells]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set pin [[[lindex $drivers 0] getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master] && $pin eq "Y"} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "Y"} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {$gates && [string match ICG* $master] && $pin eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName]/$pin $inversions $cells]
    }
    lappend cells [$inst getName]
  }
  return [list "" $inversions $cells]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc shown {name} {
  return [expr {$name eq "" ? "nothing traceable" : [plain $name]}]
}

proc clock_of {inst} {
  lassign [trace [[$inst findITerm CLK] getNet] 1] source inversions
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    incr inversions
  }
  return [expr {$inversions % 2 ? "$source falling" : $source}]
}

proc check_port {chain port direction} {
  global block netlist_ports
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne $direction} {
    fail "$chain: $port is not an [string tolower $direction] of the layout"
    return
  }
  if {![regexp {^(\w+)\[(\d+)\]$} $port -> base index] || ![dict exists $netlist_ports $base]} {
    fail "$chain: $port is not declared in the final netlist"
    return
  }
  lassign [dict get $netlist_ports $base] declared low high
  if {$declared ne $direction || $index < $low || $index > $high} {
    fail "$chain: $port is not declared in the final netlist"
  }
}

# Chains, element by element
set rows {}
set used_ports {}
set on_chains {}
set chain_flops 0
set lockup_count 0
set path_buffers 0
set path_inverters 0
set odd_links 0
foreach chain $chain_names {
  set before $problems
  set scan_in $start_port($chain)
  set scan_out $stop_port($chain)
  check_port $chain $scan_in INPUT
  check_port $chain $scan_out OUTPUT
  foreach port [list $scan_in $scan_out] {
    if {[dict exists $used_ports $port]} {
      fail "$chain: $port also belongs to [dict get $used_ports $port]"
    }
    dict set used_ports $port $chain
  }

  set previous $scan_in
  set previous_clock ""
  set last_flop ""
  set open_lockup ""
  set flops 0
  set inversions 0
  set first ""
  set stretches {}
  set lockups {}
  foreach element $elements($chain) {
    lassign $element name in out
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$chain: [plain $name] is not in the layout"
      set previous $name/$out
      continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $netlist_cells [plain $name]] || [dict get $netlist_cells [plain $name]] ne $master} {
      fail "$chain: [plain $name] ($master) is not in the final netlist"
    }

    if {[$inst findITerm $in] eq "NULL" || [$inst findITerm $out] eq "NULL"} {
      fail "$chain: [plain $name] ($master) has no pin $in or $out"
      set previous $name/$out
      continue
    }
    lassign [trace [[$inst findITerm $in] getNet] 0] source inverters cells
    if {$source ne $previous} {
      fail "$chain: $in of [plain $name] is driven by [shown $source], not by [shown $previous]"
    }
    incr inversions $inverters
    incr path_inverters $inverters
    incr odd_links [expr {$inverters % 2}]
    incr path_buffers [expr {[llength $cells] - $inverters}]

    if {[regexp {^SDF[HL]} $master] && "$in $out" eq "SI QN"} {
      set clock [clock_of $inst]
      if {$clock ni {core_clk port_clk}} {
        fail "$chain: [plain $name] is clocked by '$clock'"
      }
      if {$previous_clock ne "" && $clock ne $previous_clock && $open_lockup eq ""} {
        fail "$chain: no lockup latch between [plain $last_flop] on $previous_clock and [plain $name] on $clock"
      }
      if {$open_lockup ne "" && $clock eq $previous_clock} {
        fail "$chain: $open_lockup lies between two $clock flops"
      }
      if {[llength $stretches] && [lindex $stretches end 0] eq $clock} {
        lset stretches end 1 [expr {[lindex $stretches end 1] + 1}]
      } else {
        lappend stretches [list $clock 1]
      }
      dict lappend on_chains [plain $name] $chain
      incr flops
      incr inversions
      if {$first eq ""} {
        set first [plain $name]
      }
      set last_flop $name
      set previous_clock $clock
      set open_lockup ""
    } elseif {[string match DLL* $master] && [string match lockup_* $name] && "$in $out" eq "D Q"} {
      set clock [clock_of $inst]
      if {$previous_clock eq "" || $open_lockup ne ""} {
        fail "$chain: $name does not follow a flop"
      } elseif {$clock ne $previous_clock} {
        fail "$chain: $name is clocked by '$clock', not by $previous_clock of the flop before it"
      }
      lappend lockups $name
      set open_lockup $name
    } else {
      fail "$chain: [plain $name] ($master, $in to $out) is neither a scan flop nor a lockup latch"
    }
    set previous $name/$out
  }
  if {$open_lockup ne ""} {
    fail "$chain: $open_lockup ends the chain"
  }
  if {$flops == 0} {
    fail "$chain: no flops"
  }

  set bterm [$block findBTerm $scan_out]
  if {$bterm ne "NULL"} {
    lassign [trace [$bterm getNet] 0] source inverters cells
    if {$source ne $previous} {
      fail "$chain: $scan_out is driven by [shown $source], not by [shown $previous]"
    }
    incr inversions $inverters
    incr path_inverters $inverters
    incr odd_links [expr {$inverters % 2}]
    incr path_buffers [expr {[llength $cells] - $inverters}]
  }

  set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
  set clocks [join [lmap stretch $stretches {format "%s (%d)" {*}$stretch}] ", "]
  incr chain_flops $flops
  incr lockup_count [llength $lockups]
  lappend rows [list $chain $scan_in $scan_out $flops $first [plain $last_flop] $lockups $clocks $polarity]
  puts [format "chain_table: %-8s %4d flops  %d lockups  %-8s  %s  %s" $chain $flops [llength $lockups] \
    $polarity $clocks [expr {$problems == $before ? "PASS" : "FAIL"}]]
}

# Totals against the netlist and the layout
set layout_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    incr layout_flops
  }
}
if {$chain_flops != [llength $netlist_flops] || $layout_flops != [llength $netlist_flops]} {
  fail "the chains hold $chain_flops flops, the final netlist [llength $netlist_flops] scan flops and the layout $layout_flops"
}
set missing {}
foreach name $netlist_flops {
  if {![dict exists $on_chains $name]} {
    lappend missing $name
  } elseif {[llength [dict get $on_chains $name]] > 1} {
    fail "$name is on [join [dict get $on_chains $name] { and }]"
  }
}
foreach name [lrange $missing 0 9] {
  fail "$name is on no chain"
}
if {[llength $missing] > 10} {
  fail "[expr {[llength $missing] - 10}] more scan flops are on no chain"
}
if {$problems} {
  stop "$problems problems in $scandef_name, no table written"
}

# Document
proc paragraph {words} {
  set text ""
  set line ""
  foreach word [regexp -all -inline {\S+} $words] {
    if {$line ne "" && [string length "$line $word"] > 79} {
      append text $line \n
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  return "$text$line\n\n"
}

set inverted_count [llength [lsearch -all -index 8 $rows inverted]]
set lengths [lsort -integer [lmap row $rows {lindex $row 3}]]
set text ".. Generated by flow/handoff/chain_table.tcl from the scan definition of the final layout (make scan_chain_table). Do not edit.\n\n"
append text "Unst-BPU scan chains\n====================\n\n"
append text [paragraph "The block contains $chain_flops scan flops on [llength $rows] chains of
  [lindex $lengths 0] to [lindex $lengths end] flops. Each chain shifts from its ``scan_in`` port to its
  ``scan_out`` port while ``scan_en`` is high. Where a chain passes between ``core_clk`` and
  ``port_clk`` flops, a lockup latch (``DLLx1``) is placed at the change, $lockup_count latches in all.
  The latch is clocked by the flop before it and is open while that clock is low, so the next
  flop sees the new data only after the falling edge. This gives the shift hold margin against
  the skew between the two clock trees."]
append text [paragraph "Instance names are those of the final netlist, which writes most of them as
  escaped identifiers (``\\[lindex $rows 0 4]``). The scan definition writes their brackets as
  ``\\\[`` and ``\\\]``. The clocks column lists the stretches of a chain from ``scan_in`` on, each
  with its number of flops. A flop's clock is found by tracing its clock pin back through the
  clock tree's buffers, inverters and clock gates to a clock port."]

append text ".. list-table:: Scan chains of the final layout\n   :header-rows: 1\n\n"
foreach row [concat {{Chain "Scan in" "Scan out" Flops "First flop" "Last flop" "Lockup latches" Clocks Polarity}} $rows] {
  lassign $row chain scan_in scan_out flops first last lockups clocks polarity
  if {$chain ne "Chain"} {
    lassign [list "``$chain``" "``$scan_in``" "``$scan_out``" "``$first``" "``$last``"] chain scan_in scan_out first last
    set lockups [expr {[llength $lockups] ? "``[join $lockups {``, ``}]``" : "none"}]
  }
  append text "   * - $chain\n"
  foreach cell [list $scan_in $scan_out $flops $first $last $lockups $clocks $polarity] {
    append text "     - $cell\n"
  }
}

if {$path_inverters == 0} {
  set pairs "and no inverters, so a chain is inverted when its number of flops is odd"
} elseif {$odd_links == 0} {
  set pairs "and $path_inverters inverters, which come in pairs on each link, so a chain is inverted when its
    number of flops is odd"
} else {
  set pairs "and $path_inverters inverters, and $odd_links links pass through an odd number of them"
}
append text "\nPolarity\n--------\n\n"
append text [string trimright [paragraph "Every scan flop passes its scan input to ``QN``, so it inverts the data,
  while lockup latches and buffers pass it unchanged. A chain is inverted when it has an odd
  number of inverting stages from ``scan_in`` to ``scan_out`` (its flops and any inverters on the
  path) and true otherwise. A bit shifted into an inverted chain leaves ``scan_out`` complemented
  as many cycles later as the chain has flops. In the same way a value captured in a flop
  reaches ``scan_out`` complemented when the count of flops from that flop to the end of the
  chain, that flop included, is odd. The scan paths of this layout pass through $path_buffers buffers
  $pairs."]]\n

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
    stop "$::env(DOCUMENT) is not the table of this layout, make scan_chain_table rewrites it"
  }
}

puts "chain_table: PASS, [llength $rows] chains, $chain_flops scan flops, $lockup_count lockup latches,\
  $inverted_count chains inverted and [expr {[llength $rows] - $inverted_count}] true, in $table_name"
