# Faulty copies of a netlist or scan definition, on which the checks must fail

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc write_text {name text} {
  file mkdir [file dirname $name]
  set file [open $name w]
  puts -nonewline $file $text
  close $file
}

# Instance names of the flops of one chain, in scan order
proc chain_flops {scandef chain} {
  set flops {}
  set inside 0
  foreach line [split [read_text $scandef] \n] {
    set line [string trim $line]
    if {[regexp {^\+ START PIN scan_in\[(\d+)\]$} $line -> start]} {
      set inside [expr {$start == $chain}]
    } elseif {[regexp {^\+ STOP PIN} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\S+) \( IN SI \) \( OUT QN \)$} $line -> name]} {
      lappend flops $name
    }
  }
  if {[llength $flops] == 0} {
    error "no flops of chain $chain in $scandef"
  }
  return $flops
}

# The scan definition drops the last flop of one chain, so it states a
# length one short of the netlist's.
proc short_chain {scandef chain output} {
  set last [lindex [chain_flops $scandef $chain] end]
  set lines [split [read_text $scandef] \n]
  set index -1
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[string trim [lindex $lines $i]] eq "$last ( IN SI ) ( OUT QN )"} {
      set index $i
    }
  }
  if {$index < 0} {
    error "flop $last not found again in $scandef"
  }
  write_text $output [join [lreplace $lines $index $index] \n]
  puts "bad_inputs: $output lacks flop $last at the end of chain $chain"
}

# One flop of a chain gets its scan input tied low in a copy of the netlist.
proc broken_link {scandef chain position netlist output} {
  set name [string map {\\ {}} [lindex [chain_flops $scandef $chain] $position]]
  if {$name eq ""} {
    error "chain $chain has no flop at position $position"
  }
  set text [read_text $netlist]
  set escaped [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] ? $name : "\\$name"}]
  set start [string first "$escaped " $text]
  if {$start < 0} {
    error "instance $name not found in $netlist"
  }
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  if {[regsub {\.SI\(\s*[^()]*?\s*\)} $statement {.SI(1'b0)} broken] != 1} {
    error "instance $name has no SI connection in $netlist"
  }
  write_text $output [string replace $text $start $end $broken]
  puts "bad_inputs: $output has SI of $name (chain $chain, flop $position) tied low"
}

# The port is driven through a new flop without reset, which holds an
# unknown value until its first clock edge.
proc unreset_output {netlist port clock output} {
  set text [read_text $netlist]
  set driven "${port}_unreset_d"
  set held "${port}_unreset_qn"
  set count [regsub -all "\\.(Y|Q|QN)\\(\\s*$port\\s*\\)" $text ".\\1($driven)" text]
  incr count [regsub -all "\\massign\\s+$port\\s*=" $text "assign $driven =" text]
  if {$count != 1} {
    error "port $port has $count drivers in $netlist"
  }
  set declaration [string first "  wire " $text]
  if {$declaration < 0} {
    error "no wire declaration in $netlist"
  }
  set text [string replace $text $declaration $declaration "  wire $driven;\n  wire $held;\n "]
  set cells "  DFFHQNx1_ASAP7_75t_L ${port}_unreset (.CLK($clock), .D($driven), .QN($held));\n"
  append cells "  INVx1_ASAP7_75t_L ${port}_unreset_inverter (.A($held), .Y($port));\n"
  set end [string last "endmodule" $text]
  write_text $output "[string range $text 0 [expr {$end - 1}]]$cells[string range $text $end end]"
  puts "bad_inputs: $output drives $port from a $clock flop without reset"
}

# Every LVT cell becomes its SLVT twin.
proc slvt {netlist output} {
  set text [read_text $netlist]
  set count [regsub -all {_ASAP7_75t_L\M} $text {_ASAP7_75t_SL} text]
  write_text $output $text
  puts "bad_inputs: $output has $count LVT cells swapped to SLVT"
}

# One spare cell is taken out of a copy of a layout's DEF, with its pins on
# every net.
proc spare_removed {def instance output} {
  set text [read_text $def]
  set escaped [string map {. \\. [ \\[ ] \\] $ \\$} $instance]
  if {[regsub -line "^\\s*- $escaped \\S+ .*;\n" $text {} text] != 1} {
    error "component $instance not found in $def"
  }
  if {![regexp {\nCOMPONENTS (\d+) ;} $text -> count]} {
    error "no COMPONENTS section in $def"
  }
  regsub {\nCOMPONENTS \d+ ;} $text "\nCOMPONENTS [expr {$count - 1}] ;" text
  set pins [regsub -all "\\( $escaped \\w+ \\) ?" $text {} text]
  write_text $output $text
  puts "bad_inputs: $output lacks $instance and its $pins pin connections"
}

# A copy of the spare table has one spare a site (0.054 um) east of its place.
proc spare_row_moved {document instance output} {
  set lines [split [read_text $document] \n]
  set index [lsearch -regexp $lines "^$instance +\\S+ +\\d+\\.\\d+ "]
  if {$index < 0} {
    error "no row of $instance in $document"
  }
  set fields [regexp -inline {^(\S+ +\S+ +)(\d+\.\d+)(.*)$} [lindex $lines $index]]
  lassign $fields - head x tail
  set moved [format %.3f [expr {$x + 0.054}]]
  lset lines $index "$head$moved[string range $tail [expr {[string length $moved] - [string length $x]}] end]"
  write_text $output [join $lines \n]
  puts "bad_inputs: $output has $instance at x $moved instead of $x"
}

set command [lindex $argv 0]
set arguments [lrange $argv 1 end]
set usages {
  short_chain {SCAN_DEFINITION CHAIN OUTPUT}
  broken_link {SCAN_DEFINITION CHAIN POSITION NETLIST OUTPUT}
  unreset_output {NETLIST PORT CLOCK OUTPUT}
  slvt {NETLIST OUTPUT}
  spare_removed {DEF INSTANCE OUTPUT}
  spare_row_moved {DOCUMENT INSTANCE OUTPUT}
}
if {![dict exists $usages $command] || [llength $arguments] != [llength [dict get $usages $command]]} {
  dict for {name words} $usages {
    puts stderr "bad_inputs: usage: bad_inputs.tcl $name [join $words]"
  }
  exit 1
}
if {[catch {$command {*}$arguments} message]} {
  puts stderr "bad_inputs: $message"
  exit 1
}
