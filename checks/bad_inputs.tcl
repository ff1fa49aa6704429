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

# A DEF pin's statement in a layout's text, as its start and end
proc pin_statement {text pin} {
  set escaped [string map {[ {\[} ] {\]}} $pin]
  if {![regexp -indices -line "^\\s*- $escaped \\+ NET " $text found]} {
    error "pin $pin not found"
  }
  set start [lindex $found 0]
  return [list $start [string first ";" $text $start]]
}

proc pin_place {text pin} {
  lassign [pin_statement $text $pin] start end
  if {![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} [string range $text $start $end] -> x y]} {
    error "pin $pin has no place"
  }
  return [list $x $y]
}

proc set_pin_place {text pin x y} {
  lassign [pin_statement $text $pin] start end
  regsub {\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)} [string range $text $start $end] "+ \\1 ( $x $y )" statement
  return [string replace $text $start $end $statement]
}

# One pin of a copy of a layout is moved (DEF units).
proc pin_moved {def pin dx dy output} {
  set text [read_text $def]
  lassign [pin_place $text $pin] x y
  write_text $output [set_pin_place $text $pin [expr {$x + $dx}] [expr {$y + $dy}]]
  puts "bad_inputs: $output has $pin at ([expr {$x + $dx}] [expr {$y + $dy}]) instead of ($x $y)"
}

# Two pins of a copy of a layout change places.
proc pins_swapped {def first second output} {
  set text [read_text $def]
  set first_place [pin_place $text $first]
  set second_place [pin_place $text $second]
  set text [set_pin_place $text $first {*}$second_place]
  write_text $output [set_pin_place $text $second {*}$first_place]
  puts "bad_inputs: $output has $first at ($second_place) and $second at ($first_place)"
}

# The die of a copy of a layout grows to the east (DEF units).
proc die_wider {def dx output} {
  set text [read_text $def]
  if {![regexp {\nDIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;} $text whole x1 y1 x2 y2]} {
    error "no DIEAREA in $def"
  }
  write_text $output [string map [list $whole "\nDIEAREA ( $x1 $y1 ) ( [expr {$x2 + $dx}] $y2 ) ;"] $text]
  puts "bad_inputs: $output has a die [expr {$x2 + $dx}] units wide instead of $x2"
}

# The M7 blockage lines of a layout, west to east, each with its corners
proc band_lines {text} {
  set bands {}
  foreach line [regexp -all -inline -line {^\s*- LAYER M7 RECT \( \d+ \d+ \) \( \d+ \d+ \) ;$} $text] {
    regexp {\( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2
    lappend bands [list $line $x1 $y1 $x2 $y2]
  }
  if {![llength $bands]} {
    error "no M7 blockage"
  }
  return [lsort -integer -index 1 $bands]
}

proc band_line {text band} {
  set entry [lindex [band_lines $text] [expr {$band - 1}]]
  if {$entry eq ""} {
    error "no M7 band $band"
  }
  return $entry
}

# One M7 band of a copy of a layout moves east (DEF units), or is taken out with a shift of 0.
proc band_moved {def band dx output} {
  set text [read_text $def]
  lassign [band_line $text $band] line x1 y1 x2 y2
  if {$dx == 0} {
    regexp {\nBLOCKAGES (\d+) ;} $text -> count
    set text [string map [list "$line\n" "" "\nBLOCKAGES $count ;" "\nBLOCKAGES [expr {$count - 1}] ;"] $text]
    puts "bad_inputs: $output lacks M7 band $band, from $x1 to $x2"
  } else {
    set moved [string map [list "( $x1 $y1 ) ( $x2 $y2 )" "( [expr {$x1 + $dx}] $y1 ) ( [expr {$x2 + $dx}] $y2 )"] $line]
    set text [string map [list $line $moved] $text]
    puts "bad_inputs: $output has M7 band $band from [expr {$x1 + $dx}] to [expr {$x2 + $dx}] instead of $x1 to $x2"
  }
  write_text $output $text
}

# A signal net of a copy of a layout gets an M7 wire from the south edge to the north edge on the
# middle track of one band (M7 tracks from 16 on a pitch of 64 units).
proc band_wire {def band net output} {
  set text [read_text $def]
  lassign [band_line $text $band] line x1 y1 x2 y2
  set x [expr {16 + 64 * round((($x1 + $x2) / 2.0 - 16) / 64)}]
  set escaped [string map {[ {\[} ] {\]}} $net]
  set nets [string first "\nNETS " $text]
  if {$nets < 0 || ![regexp -indices -line -start $nets "^\\s*- $escaped \\(.*;$" $text found]} {
    error "net $net not found in one line of the NETS section"
  }
  set end [lindex $found 1]
  write_text $output [string replace $text $end $end "\n      + ROUTED M7 ( $x $y1 ) ( $x $y2 ) ;"]
  puts "bad_inputs: $output has a wire of $net on the M7 track at $x in band $band"
}

# The straps of one supply net on one layer of a copy of a layout move east (DEF units).
proc straps_moved {def net layer dx output} {
  set text [read_text $def]
  set start [string first "\nSPECIALNETS " $text]
  if {$start < 0 || ![regexp -indices -start $start "\n\\s*- $net \[^;\]*;" $text found]} {
    error "no special net $net in $def"
  }
  lassign $found first last
  set lines {}
  set count 0
  foreach line [split [string range $text $first $last] \n] {
    if {[regexp "^(.* $layer \[1-9\]\\d* \\+ SHAPE STRIPE )\\( (\\d+) (\\d+) \\) \\( (\\d+) (\\d+) \\)(.*)$" $line -> head x1 y1 x2 y2 tail]} {
      set line "${head}( [expr {$x1 + $dx}] $y1 ) ( [expr {$x2 + $dx}] $y2 )$tail"
      incr count
    }
    lappend lines $line
  }
  if {!$count} {
    error "$net has no $layer straps"
  }
  write_text $output [string replace $text $first $last [join $lines \n]]
  puts "bad_inputs: $output has the $count $layer straps of $net [expr {$dx / 1000.0}] um east"
}

# One line of a copy of a table loses its last field.
proc field_dropped {table number output} {
  set lines [split [read_text $table] \n]
  set index [expr {$number - 1}]
  set line [lindex $lines $index]
  if {[llength [split $line \t]] < 2} {
    error "line $number of $table has no field to drop"
  }
  lset lines $index [join [lrange [split $line \t] 0 end-1] \t]
  write_text $output [join $lines \n]
  puts "bad_inputs: $output has line $number without its last field"
}

# A copy of a text file without one line
proc line_dropped {file number output} {
  set lines [split [read_text $file] \n]
  set index [expr {$number - 1}]
  if {$index < 0 || $index >= [llength $lines]} {
    error "$file has no line $number"
  }
  write_text $output [join [lreplace $lines $index $index] \n]
  puts "bad_inputs: $output lacks line $number of $file, '[string trim [lindex $lines $index]]'"
}

# The lone macro of a copy of a layout's macro row turns to face the other way. It is the end macro
# whose neighbour has the same orientation.
proc lone_macro_turned {def master output} {
  set text [read_text $def]
  set row {}
  foreach {line name x orient} [regexp -all -inline -line "^\\s*- (\\S+) $master \\+ FIXED \\( (-?\\d+) -?\\d+ \\) (N|FN) ;$" $text] {
    lappend row [list $line $name $x $orient]
  }
  if {[llength $row] < 3} {
    error "no row of $master macros in $def"
  }
  set row [lsort -integer -index 2 $row]
  if {[lindex $row 0 3] eq [lindex $row 1 3]} {
    set lone [lindex $row 0]
  } elseif {[lindex $row end 3] eq [lindex $row end-1 3]} {
    set lone [lindex $row end]
  } else {
    error "the row of $master macros in $def has no lone macro"
  }
  lassign $lone line name x orient
  set turned [expr {$orient eq "N" ? "FN" : "N"}]
  regsub { (N|FN) ;$} $line " $turned ;" new_line
  write_text $output [string map [list $line $new_line] $text]
  puts "bad_inputs: $output has $name $turned instead of $orient"
}

# The die and core of a copy of an outline reference change to another die width and height (um).
# The core keeps its margin.
proc outline_die {table width height output} {
  set lines [split [read_text $table] \n]
  set die_index [lsearch -regexp $lines {^die\t}]
  set core_index [lsearch -regexp $lines {^core\t}]
  if {$die_index < 0 || $core_index < 0} {
    error "$table has no die or no core line"
  }
  lassign [lrange [split [lindex $lines $die_index] \t] 1 end] die_lx die_ly die_ux die_uy
  lassign [lrange [split [lindex $lines $core_index] \t] 1 end] core_lx core_ly core_ux core_uy
  lset lines $die_index [join [list die $die_lx $die_ly [format %.3f $width] [format %.3f $height]] \t]
  lset lines $core_index [join [list core $core_lx $core_ly [format %.3f [expr {$width - ($die_ux - $core_ux)}]] \
    [format %.3f [expr {$height - ($die_uy - $core_uy)}]]] \t]
  write_text $output [join $lines \n]
  puts "bad_inputs: $output has a die of $width x $height um instead of $die_ux x $die_uy um"
}

# One bump of a copy of an outline reference moves east (um).
proc bump_moved {table number dx output} {
  set lines [split [read_text $table] \n]
  set indexes [lsearch -all -regexp $lines {^bump\t}]
  set index [lindex $indexes [expr {$number - 1}]]
  if {$index eq ""} {
    error "$table has no bump $number"
  }
  set fields [split [lindex $lines $index] \t]
  set x [lindex $fields 2]
  lset fields 2 [format %.3f [expr {$x + $dx}]]
  lset lines $index [join $fields \t]
  write_text $output [join $lines \n]
  puts "bad_inputs: $output has bump $number at x [lindex $fields 2] um instead of $x um"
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
  pin_moved {DEF PIN DX DY OUTPUT}
  pins_swapped {DEF PIN PIN OUTPUT}
  die_wider {DEF DX OUTPUT}
  band_moved {DEF BAND DX OUTPUT}
  band_wire {DEF BAND NET OUTPUT}
  straps_moved {DEF NET LAYER DX OUTPUT}
  field_dropped {TABLE LINE OUTPUT}
  line_dropped {FILE LINE OUTPUT}
  lone_macro_turned {DEF MASTER OUTPUT}
  outline_die {TABLE WIDTH HEIGHT OUTPUT}
  bump_moved {TABLE BUMP DX OUTPUT}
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
