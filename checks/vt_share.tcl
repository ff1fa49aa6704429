# Share of cells of each threshold flavour in flat netlists

proc fail_run {text} {
  puts "vt_share: $text  FAIL"
  puts "vt_share: FAIL, cannot evaluate"
  exit 1
}

# Counts the cell instances of one flat netlist by flavour. Every statement
# must be a declaration, an assign or an instance, or the netlist is refused.
proc count_cells {netlist macros} {
  set file [open $netlist]
  set text [read $file]
  close $file

  # Escaped names can hold any character, so they are replaced first.
  regsub -all {\\\S+} $text { ESCAPED } text
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all -line {//.*$} $text { } text
  regsub -all {\(\*.*?\*\)} $text { } text
  regsub -all -line {^\s*`.*$} $text { } text

  set modules [regexp -all {\mmodule\M} $text]
  if {$modules != 1} {
    error "$netlist holds $modules modules, not one flat module"
  }
  regsub {\mendmodule\M} $text { } text

  set counts [dict create L 0 SL 0 R 0 physical 0 macro 0]
  set statement_number 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    incr statement_number
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^(module|input|output|inout|wire|assign|supply0|supply1)\M} $statement]} {
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\s*\(.*?\)\s*)?([A-Za-z_][A-Za-z0-9_$]*|ESCAPED)\s*\((.*)\)$} \
          $statement -> cell]} {
      error "$netlist: cannot read statement $statement_number: '[string range $statement 0 80]'"
    }
    if {[regexp {^(\w+?)_ASAP7_75t_(L|SL|R)$} $cell -> base flavour]} {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
        dict incr counts physical
      } else {
        dict incr counts $flavour
      }
    } elseif {$cell in $macros} {
      dict incr counts macro
    } else {
      error "$netlist: cell $cell is neither an ASAP7 standard cell nor a macro"
    }
  }
  return $counts
}

lassign $argv limit macros
set netlists [lrange $argv 2 end]
if {![string is double -strict $limit] || [llength $netlists] == 0} {
  fail_run "usage: vt_share.tcl LIMIT_PCT MACROS NETLIST ..."
}

# Fillers, taps, decaps and macros stay out of the count.
set failed 0
foreach netlist $netlists {
  if {![file readable $netlist]} {
    fail_run "$netlist is missing"
  }
  if {[catch {count_cells $netlist $macros} counts]} {
    fail_run $counts
  }
  set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
  if {$total == 0} {
    fail_run "$netlist has no standard cells"
  }
  set shares {}
  foreach {flavour name} {L LVT SL SLVT R RVT} {
    set share($flavour) [expr {100.0 * [dict get $counts $flavour] / $total}]
    lappend shares [format "%s %d (%.2f%%)" $name [dict get $counts $flavour] $share($flavour)]
  }
  set verdict PASS
  if {$share(SL) > $limit} {
    set verdict FAIL
    incr failed
  }
  puts [format "vt_share: %s  %d cells: %s  SLVT limit %s%%  %s" $netlist $total [join $shares ", "] $limit $verdict]
}

if {$failed} {
  puts "vt_share: FAIL, $failed of [llength $netlists] netlists over $limit% SLVT"
  exit 1
}
set checked [expr {[llength $netlists] == 1 ? "1 netlist" : "[llength $netlists] netlists"}]
puts "vt_share: PASS, $checked, SLVT at most $limit% of standard cells (macros, fillers, taps and decaps left out)"
