# Timing model in a small top against the block's flat timing, one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set context_dir $::env(CONTEXT_DIR)
set model_file $::env(MODEL_FILE)
set name "context_check $mode $corner"
set tolerance 2.0

foreach input [list $model_file $::env(WRAPPER) $context_dir/context.sdc $context_dir/flat.tsv] {
  if {![file exists $input]} {
    puts "$name: FAIL, $input is missing"
    exit 1
  }
}

read_liberty $model_file
read_verilog $::env(WRAPPER)
link_design unst_bpu_context

sta::redirect_string_begin
set failed [catch {read_sdc $context_dir/context.sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || [regexp -nocase {warning|error} $messages] || ![llength [all_clocks]]} {
  puts "$name: FAIL, $context_dir/context.sdc does not read cleanly[expr {$failed ? ": $message" : ""}]"
  exit 1
}
set model_cell [get_lib_cells */unst_bpu]
if {[llength $model_cell] != 1} {
  puts "$name: FAIL, expected one lib cell unst_bpu, found [llength $model_cell]"
  exit 1
}
puts "$name: model [get_full_name $model_cell] from $model_file"

# Model arcs of the scan, test and reset pins
set channel [open $model_file]
set text [read $channel]
close $channel
set arcs {}
foreach group [lrange [split [regsub -all {\n    pin\("} $text \x01] \x01] 1 end] {
  if {![regexp {^([^"]+)"} $group -> pin]} continue
  dict set arcs $pin {}
  foreach {-> related type} [regexp -all -inline {related_pin : "([^"]+)";\s*timing_type : (\w+);} $group] {
    if {[lsearch -exact [dict get $arcs $pin] "$type $related"] < 0} {
      dict lappend arcs $pin "$type $related"
    }
  }
}
if {![dict size $arcs]} {
  puts "$name: FAIL, no pins read from $model_file"
  exit 1
}
set required {
  scan_in  {setup_rising core_clk} scan_in  {hold_rising core_clk}
  scan_out {rising_edge core_clk}
  core_rst_n {setup_rising core_clk} port_rst_n {setup_rising port_clk} trst_n {setup_rising tck}
}
set model_faults 0
foreach base {scan_in scan_out scan_en test_mode core_rst_n port_rst_n trst_n} {
  set pins [lsort -dictionary [lmap pin [dict keys $arcs] {
    if {$pin ne $base && ![string match "$base\\\[*\\\]" $pin]} continue
    set pin
  }]]
  if {![llength $pins]} {
    puts "$name: model has no pin $base  FAIL"
    incr model_faults
    continue
  }
  set kinds {}
  foreach pin $pins {
    foreach arc [dict get $arcs $pin] {
      if {$arc ni $kinds} {
        lappend kinds $arc
      }
    }
  }
  set label [expr {[llength $pins] > 1 ? "$base\[*\] ([llength $pins] pins)" : $base}]
  puts "$name: model $label: [expr {[llength $kinds] ? [join $kinds {, }] : {no arcs}}]"
  if {$mode in {shift capture}} {
    foreach {pattern arc} $required {
      if {$pattern ne $base} continue
      foreach pin $pins {
        if {$arc ni [dict get $arcs $pin]} {
          puts "$name: model pin $pin lacks $arc  FAIL"
          incr model_faults
        }
      }
    }
  }
}

# Figures of the flat timing
source [file dirname [info script]]/context_figures.tcl
set channel [open $context_dir/flat.tsv]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[lindex $lines 0] ne [join $::context::columns \t]} {
  puts "$name: FAIL, $context_dir/flat.tsv has other columns"
  exit 1
}
set flat {}
foreach line [lrange $lines 1 end] {
  set row [split $line \t]
  if {[llength $row] != [llength $::context::columns]} {
    puts "$name: FAIL, cannot read the line '$line' of $context_dir/flat.tsv"
    exit 1
  }
  dict set flat [lrange $row 0 2] $row
}

# The context's figures for the same rows
proc context_rows {flat} {
  set rows {}
  foreach key [dict keys $flat] {
    lassign $key port direction paths
    if {[dict exists $rows $key]} continue
    if {[get_ports -quiet $port] eq ""} {
      dict set rows $key {}
      continue
    }
    set kind [expr {[dict exists $flat [list $port $direction outputs]] ? "reset" : "data"}]
    foreach row [::context::figures $port $direction $kind] {
      dict set rows [lrange $row 0 2] $row
    }
  }
  return $rows
}

# Differences: the context has no common clock path between a register of the
# block and its reference register, so it lacks any CRPR credit that the flat
# timing gives there. Its required times and slacks are expected that much tighter.
# The sign of each column's difference where the context would be looser
# than the block: a later output or an earlier hold bound.
set looser_sign {3 -1 4 1 5 1 7 1 8 -1 9 1}
proc compare {flat context} {
  set results {}
  dict for {key flat_row} $flat {
    set context_row [expr {[dict exists $context $key] ? [dict get $context $key] : {}}]
    set setup_crpr [expr {[lindex $flat_row 6] eq "-" ? 0 : [lindex $flat_row 6]}]
    set hold_crpr [expr {[lindex $flat_row 10] eq "-" ? 0 : [lindex $flat_row 10]}]
    set term [expr {[lindex $flat_row 11] eq "-" ? 0 : [lindex $flat_row 11]}]
    set offsets [dict create 3 0 4 [expr {$term - $setup_crpr}] 5 [expr {$term - $setup_crpr}] \
      7 0 8 $hold_crpr 9 [expr {-$hold_crpr}]]
    set worst 0.0
    set where ""
    set missing ""
    set loosest ""
    set loosest_at ""
    dict for {column offset} $offsets {
      set flat_value [lindex $flat_row $column]
      set context_value [expr {[llength $context_row] ? [lindex $context_row $column] : "none"}]
      set label [lindex $::context::columns $column]
      if {$flat_value eq "-" && $context_value eq "-"} continue
      if {$flat_value eq "-" || $context_value eq "-" || $context_value eq "none"} {
        lappend missing $label
        continue
      }
      set difference [expr {$context_value - $flat_value - $offset}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set where $label
      }
      set looser [expr {[dict get $::looser_sign $column] * $difference}]
      if {$loosest eq "" || $looser > $loosest} {
        set loosest $looser
        set loosest_at $label
      }
    }
    dict set results $key [list $worst $where $missing $context_row $loosest $loosest_at]
  }
  return $results
}

set results [compare $flat [context_rows $flat]]

# Table
set table [open $context_dir/table.txt w]
set layout "%-22s %-9s %9s %9s %9s %9s %9s %9s %6s %7s %9s %9s %9s %9s %9s %9s %6s %7s  %s"
set header [format $layout port paths flat_arr top_arr flat_req top_req flat_setup top_setup crpr term \
  flat_arr top_arr flat_req top_req flat_hold top_hold crpr diff where]
puts $table "# $name: flat timing of the block and the model in its context (top), in ps. Required times and"
puts $table "# slacks of the top are expected lower by the flat timing's CRPR and higher by the reset latency term."
puts $table "# diff is the largest difference after these, at the column named in where."
puts $table $header
puts $header
set failures 0
set tighter 0
set tightest 0.0
set tightest_at ""
set largest 0.0
set largest_at ""
set loosest ""
set loosest_at ""
set terms {}
dict for {key result} $results {
  lassign $key port direction paths
  lassign $result worst where missing context_row looser looser_at
  if {$looser ne "" && ($loosest eq "" || $looser > $loosest)} {
    set loosest $looser
    set loosest_at "$port ($paths, $looser_at)"
  }
  set flat_row [dict get $flat $key]
  if {![llength $context_row]} {
    set context_row [lrepeat [llength $::context::columns] none]
  }
  # A context tighter than the block is safe, and is listed. The model writer
  # takes the inputs of a gate that share a net as switching together, so a
  # few rows, such as the resets to the handshake outputs, come out some ps tighter.
  set verdict ""
  if {[llength $missing]} {
    set verdict "  FAIL, only one side has [join $missing {, }]"
    incr failures
  } elseif {$looser ne "" && $looser > $tolerance} {
    set verdict "  FAIL, looser"
    incr failures
  } elseif {abs($worst) > $tolerance} {
    set verdict "  tighter"
    incr tighter
    if {abs($worst) > abs($tightest)} {
      set tightest $worst
      set tightest_at "$port ($paths, $where)"
    }
  }
  if {abs($worst) > abs($largest)} {
    set largest $worst
    set largest_at "$port ($paths, $where)"
  }
  foreach column {6 10 11} {
    set value [lindex $flat_row $column]
    set label [lindex $::context::columns $column]
    if {$value ne "-" && (![dict exists $terms $label] || abs($value) > abs([lindex [dict get $terms $label] 0]))} {
      dict set terms $label [list $value $port]
    }
  }
  set values [list $port $paths]
  foreach column {3 4 5 6 11 7 8 9 10} {
    lappend values [lindex $flat_row $column]
    if {$column ni {6 10 11}} {
      lappend values [lindex $context_row $column]
    }
  }
  set line [string trimright "[format $layout {*}$values [format %.2f $worst] $where]$verdict"]
  puts $table $line
  puts $line
  if {$verdict ne ""} {
    puts [format "%s: %s %s %.2f ps at %s, %s" $name $port $paths $worst $where [string trim $verdict]]
  }
}
close $table
foreach {label text} {setup_crpr "setup CRPR" hold_crpr "hold CRPR" latency_term "reset latency term"} {
  if {[dict exists $terms $label]} {
    lassign [dict get $terms $label] value port
    if {$value == 0} {
      puts "$name: no $text at any port"
    } else {
      puts [format "%s: largest %s %.2f ps at %s" $name $text $value $port]
    }
  }
}

# Derates: the model's delay arcs are underated, and the context derates them
# as the block does. Left underated, they show what that costs.
foreach side {-early -late} {
  set_timing_derate -cell_delay $side 1.0 $model_cell
}
set underated 0.0
set underated_at ""
dict for {key result} [compare $flat [context_rows $flat]] {
  set worst [lindex $result 0]
  if {abs($worst) > abs($underated)} {
    set underated $worst
    set underated_at "[lindex $key 0] ([lindex $key 2], [lindex $result 1])"
  }
}
puts [format "%s: with the model's delays underated, the largest difference would be %.2f ps at %s" \
  $name $underated $underated_at]

set rows [dict size $results]
set summary [format "%d rows, largest difference %.2f ps at %s" $rows $largest $largest_at]
if {$loosest ne ""} {
  append summary [format ", largest looser difference %.2f ps at %s" $loosest $loosest_at]
}
if {$tighter} {
  append summary [format ", %d rows tighter by more than %.1f ps (largest %.2f ps at %s)" $tighter $tolerance $tightest $tightest_at]
} elseif {!$failures} {
  append summary [format ", all within %.1f ps" $tolerance]
}
if {$failures || $model_faults} {
  puts "$name: FAIL, $failures rows looser or unmatched, $model_faults faults in the model's arcs, of $summary"
  exit 1
}
puts "$name: PASS, $summary"
