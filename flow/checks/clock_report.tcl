# Macro clock lead, register clock gates, skew and insertion delay of a stage from the clock tree on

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

# Clock network
# The walks go by the timer's objects, not by names, because the flattened
# names hold brackets that a pattern would read as a class.
proc clock_load_kind {pin} {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[is_macro_pin $pin]} {
    return macro
  } elseif {[string match ICG* $ref]} {
    return [expr {[get_property $pin lib_pin_name] eq "CLK" ? "gate" : "other"}]
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $ref]} {
    return buffer
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $ref] && [get_property $pin is_register_clock]} {
    return register
  } elseif {[string match DLL* $ref] && [string match lockup_* [get_full_name [get_cells -of_objects $pin]]]} {
    # A scan lockup latch takes the clock of the flop before it, gated or not
    return lockup
  }
  return other
}

# Loads behind a driver pin through buffers and inverters, as {kind pins}
proc clock_loads {driver} {
  set found {}
  set drivers [list $driver]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set kind [clock_load_kind $pin]
      if {$kind eq "buffer"} {
        lappend drivers {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      } else {
        dict lappend found $kind $pin
      }
    }
  }
  return $found
}

proc gate_output {gate} {
  return [get_pins -of_objects $gate -filter "direction == output"]
}

proc gate_clock {gate} {
  return [get_pins -of_objects $gate -filter "is_clock"]
}

# Arrivals are kept, and a pin without a rising clock edge is listed once as
# untimed
set arrivals {}
set untimed {}
proc timed_arrival {pin scene} {
  global arrivals untimed
  set key [list [get_full_name $pin] $scene]
  if {![dict exists $arrivals $key]} {
    if {[catch {clock_arrival $pin $scene} value]} {
      set value ""
      if {[get_full_name $pin] ni $untimed} {
        lappend untimed [get_full_name $pin]
      }
    }
    dict set arrivals $key $value
  }
  return [dict get $arrivals $key]
}

# Mean, earliest and latest arrival over pins, empty if any is untimed
proc arrival_spread {pins scene} {
  set values {}
  foreach pin $pins {
    lappend values [timed_arrival $pin $scene]
  }
  if {![llength $values] || "" in $values} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Clock gates by their loads. A gate that drives only macro clock pins is a
# macro gate, any other is a register gate, whose registers are those behind
# it and behind any gate that it drives.
set macro_gates {}
set register_gates {}
set gate_loads {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  set loads [clock_loads [gate_output $gate]]
  dict set gate_loads $name $loads
  if {[dict exists $loads macro]} {
    if {[dict size $loads] > 1} {
      lappend failures "clock gate $name drives macro clock pins and [join [lsort [dict keys [dict remove $loads macro]]] {, }] pins"
    } else {
      lappend macro_gates $name
    }
    continue
  }
  dict set register_gates $name $gate
  if {[dict exists $loads other]} {
    set pin [lindex [dict get $loads other] 0]
    lappend failures "register clock gate $name drives [get_full_name $pin], which is no register clock pin"
  }
}

proc gate_registers {name {seen {}}} {
  global gate_loads
  set loads [dict get $gate_loads $name]
  set registers [expr {[dict exists $loads register] ? [dict get $loads register] : {}}]
  if {[dict exists $loads gate]} {
    foreach pin [dict get $loads gate] {
      set inner [get_full_name [get_cells -of_objects $pin]]
      if {$inner ni $seen && [dict exists $gate_loads $inner]} {
        lappend registers {*}[gate_registers $inner [concat $seen [list $name $inner]]]
      }
    }
  }
  return $registers
}

# Each clock's tree from its port: the registers that it reaches, with or
# without a register gate on the way, and the cells above each gate. Cells
# above a macro gate belong to the macro clock branch.
set above {}
set tree_of {}
set tree_registers {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set drivers {}
  foreach source [get_property $clock sources] {
    lappend drivers [list $source "" 0]
  }
  set ungated {}
  set gated {}
  while {[llength $drivers]} {
    set drivers [lassign $drivers item]
    lassign $item driver parent behind_gate
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      switch -- [clock_load_kind $pin] {
        buffer {
          dict set above $name $parent
          lappend drivers [list [gate_output $cell] $name $behind_gate]
        }
        gate {
          dict set above $name $parent
          dict set tree_of $name $clock_name
          if {[dict exists $register_gates $name]} {
            lappend drivers [list [gate_output $cell] $name 1]
          }
        }
        register {
          if {$behind_gate} {
            lappend gated $pin
          } else {
            lappend ungated $pin
          }
        }
      }
    }
  }
  dict set tree_registers $clock_name [list $ungated $gated]
}

set macro_branch {}
foreach name $macro_gates {
  for {set cell [expr {[dict exists $above $name] ? [dict get $above $name] : ""}]} {$cell ne ""} {set cell [dict get $above $cell]} {
    dict set macro_branch $cell 1
  }
}

puts ""
puts "Register clock gates against the mean arrival of their registers (ps)"
if {![dict size $register_gates]} {
  puts "none"
} else {
  puts [format "%-48s %9s %8s %8s %7s %8s %8s %7s" "register clock gate" registers "slow CLK" mean lead "fast CLK" mean lead]
  set summary {}
  foreach name [lsort -dictionary [dict keys $register_gates]] {
    set gate [dict get $register_gates $name]
    set registers [gate_registers $name]
    if {![llength $registers]} {
      lappend failures "register clock gate $name drives no register"
      puts [format "%-48s %9d" $name 0]
      continue
    }
    if {![dict exists $tree_of $name]} {
      lappend failures "register clock gate $name is on no clock's tree"
    } else {
      for {set cell [dict get $above $name]} {$cell ne ""} {set cell [dict get $above $cell]} {
        if {[dict exists $macro_branch $cell]} {
          lappend failures "register clock gate $name hangs on the macro clock branch below $cell"
          break
        }
      }
    }
    set columns {}
    foreach scene $scenes {
      set gate_arrival [timed_arrival [gate_clock $gate] $scene]
      set spread [arrival_spread $registers $scene]
      if {$gate_arrival eq "" || ![llength $spread]} {
        lappend columns - - -
        continue
      }
      set lead [expr {[lindex $spread 0] - $gate_arrival}]
      lappend columns [format %.1f $gate_arrival] [format %.1f [lindex $spread 0]] [format %.1f $lead]
      dict lappend summary $scene $lead
    }
    puts [format "%-48s %9d %8s %8s %7s %8s %8s %7s" $name [llength $registers] {*}$columns]
  }
  foreach scene $scenes {
    if {[dict exists $summary $scene]} {
      set leads [dict get $summary $scene]
      puts [format "%-6s %3d gates  lead %6.1f to %6.1f  mean %6.1f" $scene [llength $leads] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
    }
  }
}

# Insertion delay and skew of core_clk over every register that its tree
# reaches, which must be the registers that the timer clocks by it
puts ""
puts "core_clk insertion delay and skew over every register sink, gated and ungated together (ps)"
puts [format "%-10s %-6s %7s %9s %9s %9s %7s" sinks corner count earliest mean latest skew]
if {![dict exists $tree_registers core_clk]} {
  lappend failures "no clock core_clk"
} else {
  lassign [dict get $tree_registers core_clk] ungated gated
  set everyone [concat $ungated $gated]
  set timed_count [llength [register_clock_pins core_clk]]
  if {[llength $everyone] != $timed_count} {
    lappend failures "the core_clk tree reaches [llength $everyone] register clock pins, and the timer clocks $timed_count by core_clk"
  }
  foreach scene $scenes {
    foreach {label pins} [list all $everyone ungated $ungated gated $gated] {
      set spread [arrival_spread $pins $scene]
      if {![llength $spread]} {
        puts [format "%-10s %-6s %7d %9s %9s %9s %7s" $label $scene [llength $pins] - - - -]
        if {$label eq "all"} {
          lappend failures "core_clk has no insertion delay at the $scene corner"
        }
        continue
      }
      lassign $spread mean earliest latest
      puts [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %7.1f" $label $scene [llength $pins] $earliest $mean $latest [expr {$latest - $earliest}]]
    }
  }
}

if {[llength $untimed]} {
  foreach name [lrange $untimed 0 9] {
    lappend failures "no rising clock edge arrives at $name"
  }
  if {[llength $untimed] > 10} {
    lappend failures "[expr {[llength $untimed] - 10}] more clock pins without a rising clock edge"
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
puts "clock report: [llength $macro_gates] macro clock gates, and [dict size $register_gates] register clock gates on the register tree with every register timed"
puts "clock report: every macro leads its registers by $lead_limit ps or more at the fast corner"
