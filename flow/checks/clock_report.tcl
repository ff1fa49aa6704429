# Macro clock lead, skew and insertion delay of a stage from the clock tree on

source [file join [file dirname [info script]] .. setup.tcl]
set ::clock_tree_built 1
read_stage $::env(STAGE)

set lead_limit 40.0
set scenes {slow fast}
set failures {}

# Lead of each macro clock pin over the mean arrival of the registers that
# launch into the inputs checked against it
set launchers [macro_clock_launchers]
if {![llength $launchers]} {
  error "clock report: no macro clock pin found"
}
puts "Macro clock lead over the mean arrival of its launching registers (ps)"
puts [format "%-48s %9s %8s %8s" "macro clock pin" registers slow fast]
foreach {clock_pin registers} $launchers {
  if {![llength $registers]} {
    lappend failures "[get_full_name $clock_pin] has no launching register"
    continue
  }
  set leads {}
  foreach scene $scenes {
    lappend leads [macro_clock_lead $clock_pin $registers $scene]
  }
  puts [format "%-48s %9d %8.1f %8.1f" [get_full_name $clock_pin] [llength $registers] {*}$leads]
  if {[lindex $leads 1] < $lead_limit} {
    lappend failures [format "%s leads by %.1f ps at the fast corner" [get_full_name $clock_pin] [lindex $leads 1]]
  }
}

# Insertion delay and skew over the rising-edge register clock pins of each
# clock, macros and clock gates left out
puts ""
puts "Register clock arrival by clock (ps)"
puts [format "%-10s %-6s %7s %9s %9s %9s %7s" clock corner sinks earliest mean latest skew]
set register_mean {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [register_clock_pins $name]
  if {![llength $pins]} {
    lappend failures "clock $name reaches no register"
    continue
  }
  foreach scene $scenes {
    set arrivals [lmap pin $pins {clock_arrival $pin $scene}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set register_mean $name $scene $mean
    puts [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %7.1f" $name $scene [llength $pins] $earliest $mean $latest [expr {$latest - $earliest}]]
  }
}

# The lead that the layout flow models before the tree: each macro clock pin
# and the clock pin of the gate that drives it, against the mean arrival of
# every core_clk register at the slow corner
puts ""
puts "Macro clock branch against the mean core_clk register arrival at the slow corner (ps)"
if {![dict exists $register_mean core_clk slow]} {
  lappend failures "no core_clk register arrival for the macro clock branch"
} else {
  set mean [dict get $register_mean core_clk slow]
  set pin_leads {}
  set gate_leads {}
  foreach {clock_pin registers} $launchers {
    lappend pin_leads [expr {$mean - [clock_arrival $clock_pin slow]}]
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      lappend failures "[get_full_name $clock_pin] has no single driving gate"
      continue
    }
    set gate [get_cells -of_objects $driver]
    set gate_clock [get_pins -quiet -of_objects $gate -filter "is_clock"]
    if {[llength $gate_clock] != 1} {
      lappend failures "[get_full_name $clock_pin] is driven by [get_full_name $gate], which has no single clock pin"
      continue
    }
    dict set gate_leads [get_full_name $gate] [expr {$mean - [clock_arrival $gate_clock slow]}]
  }
  if {[llength $pin_leads] && [dict size $gate_leads]} {
    set leads [dict values $gate_leads]
    puts [format "macro clock pins     %2d  lead %6.1f to %6.1f  mean %6.1f" [llength $pin_leads] \
      [tcl::mathfunc::min {*}$pin_leads] [tcl::mathfunc::max {*}$pin_leads] \
      [expr {[tcl::mathop::+ {*}$pin_leads] / [llength $pin_leads]}]]
    puts [format "macro clock gates    %2d  lead %6.1f to %6.1f  mean %6.1f" [llength $leads] \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
      [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
  }
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  puts "clock report: [llength $failures] failures"
  exit 1
}
puts "clock report: every macro leads its registers by $lead_limit ps or more at the fast corner"
