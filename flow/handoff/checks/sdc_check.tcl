# Hand-off constraints of one mode read in a clean timing session at one corner

set mode $::env(MODE)
set process [dict get {slow SS typical TT fast FF} $::env(CORNER)]
set label "$mode $process"
set sdc_file $::env(SDC_FILE)
set result_file $::env(RESULT)
set signoff_sdc $::env(SIGNOFF_TIMING)/$mode/$process/effective.sdc
file delete $result_file

proc fail {message} {
  puts "sdc_check: $::label: $message  FAIL"
  puts "sdc_check: $::label: FAIL, the session stopped"
  exit 1
}

foreach input [list $::env(NETLIST) $::env(SPEF) $sdc_file $signoff_sdc] {
  if {![file isfile $input]} { fail "$input is missing" }
}

# Nothing outside the file
# The top reads this file alone, so any line that calls out to another file,
# or to the budget helper, is a fault, even where the file happens to exist here.
set file [open $sdc_file]
set text [read $file]
close $file
set number 0
set outside 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {(?:^|[\s;\[])((?:source|include|read_sdc)\s+\S+)} $line -> call]
      || [regexp {(at_mean_arrival|mean_clock_arrival)} $line -> call]} {
    puts "sdc_check: $label: $sdc_file line $number calls $call  FAIL"
    incr outside
  }
}
if {$outside} {
  puts "sdc_check: $label: FAIL, $sdc_file names $outside things outside itself"
  exit 1
}

# Kit libraries of this corner
# SEQ_DIR holds copies of the SEQ libraries whose clock gates pass every edge.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set library [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    if {$group eq "SEQ" && [info exists ::env(SEQ_DIR)]} {
      set library $::env(SEQ_DIR)/[regsub {\.gz$} [file tail $library] {}]
      if {![file isfile $library]} { fail "$library is missing" }
    }
    read_liberty $library
  }
}
foreach view [lsort [glob $::env(VIEWS_DIR)/*.lib]] {
  read_liberty $view
}

read_verilog $::env(NETLIST)
link_design unst_bpu
read_spef $::env(SPEF)

# Constraints
sta::redirect_string_begin
set failed [catch { read_sdc $sdc_file } error]
set messages [sta::redirect_string_end]
set problems 0
foreach line [split $messages \n] {
  if {[regexp -nocase {warning|error} $line]} {
    puts "sdc_check: $label: $line  FAIL"
    incr problems
  }
}
if {$failed} {
  fail "read_sdc stopped: $error"
}
if {$problems} {
  puts "sdc_check: $label: FAIL, $sdc_file reads with $problems warnings or errors"
  exit 1
}
puts "sdc_check: $label: $sdc_file reads cleanly"
set_propagated_clock [all_clocks]

# Worst slacks
# Checks at output ports are counted apart from those at registers and macros,
# and recovery and removal apart from setup and hold.
set worst {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set role [$end check_role]
    if {$role in {recovery removal}} {
      set item $role
    } else {
      set item [expr {[[$end pin] is_top_level_port] ? "output_" : ""}][dict get {max setup min hold} $side]
    }
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $item] || $slack < [lindex [dict get $worst $item] 0]} {
      dict set worst $item [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }
}
if {![dict size $worst]} { fail "no path is timed" }

set result [open $result_file.new w]
dict for {item found} $worst {
  lassign $found slack from to
  puts $result [join [list slack $item [format %.6f $slack] $from $to] \t]
  puts [format "sdc_check: %s: %-12s %10.6f ns, %s to %s" $label $item $slack $from $to]
}

# Reference pins
# Sign-off chose its pin with this corner alone, the hand-off pin serves all
# corners. Their clock arrivals here, midway between early and late, tell how
# far apart the two choices put the port budgets.
set file [open $signoff_sdc]
set signoff_text [read $file]
close $file
set ours {}
foreach {- clock pin} [regexp -all -inline {\-clock\s+(\w+)\s+-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $text] {
  dict set ours $clock $pin
}
set theirs {}
foreach {- clock pin} [regexp -all -inline {\-clock\s+\[get_clocks\s+\{(\w+)\}\][^\n]*-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $signoff_text] {
  dict set theirs $clock $pin
}
if {![dict size $ours]} { fail "$sdc_file gives no reference pin" }
foreach clock [dict keys $theirs] {
  if {![dict exists $ours $clock]} { fail "$sdc_file gives no reference pin for $clock, where sign-off has one" }
}
dict for {clock pin} $ours {
  if {![dict exists $theirs $clock]} { fail "$signoff_sdc gives no reference pin for $clock" }
  set arrivals {}
  foreach name [list $pin [dict get $theirs $clock]] {
    set found [get_pins -quiet $name]
    if {![llength $found]} { fail "$name is not in $::env(NETLIST)" }
    with_output_to_variable report [list report_arrival -digits 6 $found]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      fail "no rising edge of $clock reaches $name"
    }
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    lappend arrivals [expr {($early + $late) / 2.0 - $rise}]
  }
  lassign $arrivals here there
  puts $result [join [list reference $clock [format %.6f $here] [format %.6f $there] $pin [dict get $theirs $clock]] \t]
  puts [format "sdc_check: %s: %s reference %s at %.3f ps, sign-off's %s at %.3f ps" \
    $label $clock $pin $here [dict get $theirs $clock] $there]
}
close $result
file rename -force $result_file.new $result_file
puts "sdc_check: $label: done"
