# scan_en into its scan enable pins in shift mode, from a sign-off run's layout and extraction
#   SIGNOFF_DIR  the sign-off run's output folder (layout, parasitics, timing)
#   CORNER       SS or FF
#   VIEWS_DIR    where to find the macro views if the run's paths are gone

set ::env(MODE) shift
set report_name scan_enable
source [file join [file dirname [info script]] signoff_session.tcl]

proc worst {ends} {
  set least ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  if {$least eq ""} {
    error "scan_enable: no path from scan_en"
  }
  return $least
}

proc scan_en_ends {side} {
  return [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
}

# scan enable pins, split into flops and clock gates
set flops {}
set gates {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gates $pin
  } else {
    lappend flops $pin
  }
}
puts [format "scan_enable %s: %d flop and %d clock gate enable pins" $corner [llength $flops] [llength $gates]]

# slacks with the budget of the constraints
puts [format "scan_enable %s: setup slack %.1f ps, hold slack %.1f ps with the budget" $corner \
  [worst [scan_en_ends max]] [worst [scan_en_ends min]]]

# The window at the block's core_clk pin: the change at the edge itself, timed without a
# reference pin, so that the clock's network counts against it.
set period [get_property [get_clocks core_clk] period]
unset_input_delay [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set setup [worst [scan_en_ends max]]
set hold [worst [scan_en_ends min]]
puts [format "scan_enable %s: steady %.1f ps before and %.1f ps after a core_clk edge at the pin" $corner \
  [expr {$period - $setup}] [expr {-$hold}]]

# delay of the network from the pin
foreach {label pins} [list flops $flops clock_gates $gates] {
  set earliest ""
  set latest ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      set early [sta::vertex_worst_arrival_path_rf $vertex $rf min]
      set late [sta::vertex_worst_arrival_path_rf $vertex $rf max]
      if {$early ni {"" NULL}} {
        set value [expr {[$early arrival] * 1e12}]
        if {$earliest eq "" || $value < $earliest} {
          set earliest $value
        }
      }
      if {$late ni {"" NULL}} {
        set value [expr {[$late arrival] * 1e12}]
        if {$latest eq "" || $value > $latest} {
          set latest $value
        }
      }
    }
  }
  if {$earliest eq "" || $latest eq ""} {
    error "scan_enable: no arrival at the $label"
  }
  puts [format "scan_enable %s: %s reached %.1f to %.1f ps after the pin" $corner $label $earliest $latest]
}
