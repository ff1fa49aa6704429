# Setup slack, late arrival and slew at every pin of a routed layout, slow corner, functional mode

foreach name {DEF PLATFORM_DIR VIEWS_DIR SDC_FILE SLACK_TABLE} {
  if {![info exists ::env($name)]} {
    error "setup_slack: $name is not set"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set table $::env(SLACK_TABLE)
file mkdir [file dirname $table]

# technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef

# slow corner
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach view [lsort [glob $::env(VIEWS_DIR)/*.lib]] {
  read_liberty $view
}

read_def $::env(DEF)

# routed wires
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $table].spef
write_spef $spef
read_spef $spef

# The constraints' port budgets count from the registers' mean clock arrival once the tree exists,
# so the flag is set before they are read.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc [file rootname $table].sdc

# pins
# A pin on no timed path reports no slack and no arrival, written as a dash.
# A register's clock pin takes the rising edge alone, since the latest arrival there is the falling one.
proc worst_arrival {pin} {
  set worst ""
  set clock_pin [expr {![$pin is_top_level_port] && [get_property $pin is_register_clock]}]
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    if {$clock_pin} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    } else {
      set path [sta::vertex_worst_arrival_path $vertex max]
    }
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    set arrival [$path arrival]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  return $worst
}

# Properties come in the constraints' unit (ps), path arrivals in seconds.
proc number {value {scale 1}} {
  if {$value eq "" || ![string is double -strict $value] || abs($value * $scale) > 1e9} {
    return "-"
  }
  return [format %.2f [expr {$value * $scale}]]
}

proc write_row {out object pin} {
  set row [list [number [get_property $object slack_max]] [number [worst_arrival $pin] 1e12] \
    [number [get_property $object slew_max]]]
  if {$row eq {- - -}} {
    return 0
  }
  set clocks [lsort [lmap clock [get_property $pin clock_domains] { get_full_name $clock }]]
  lappend row [expr {[llength $clocks] ? [join $clocks ,] : "-"}]
  puts $out [join [concat [list [get_full_name $object]] $row] \t]
  return 1
}

set out [open $table.tmp w]
puts $out "# Written by flow/eco_plan/setup_slack.tcl from $::env(DEF) and $::env(SDC_FILE). Times in ps."
puts $out "pin\tslack\tarrival\tslew\tclocks"
set count 0
foreach pin [get_pins */*] {
  incr count [write_row $out $pin $pin]
}
foreach port [get_ports *] {
  incr count [write_row $out $port [sta::get_port_pin $port]]
}
close $out
file rename -force $table.tmp $table
puts "setup_slack: $count pins written to $table"
