# Design read and flow settings shared by every layout stage

set design unst_bpu
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

# The thread count comes from the make file, which fixes it for each stage
if {![info exists ::env(NUM_CORES)] || ![string is integer -strict $::env(NUM_CORES)]} {
  error "setup: NUM_CORES is not set to a thread count"
}
set_thread_count $::env(NUM_CORES)

# Technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef

# Slow and fast corners. The macro views are typical only, and serve both,
# with the power tables removed.
define_corners slow fast
set lib_dir $platform_dir/lib/NLDM
set views_dir $::env(VIEWS_DIR)
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # The fast SIMPLE RVT cells come in two releases: take the older, as the slow corner does
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $views_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $views_dir/fakeram7_64x256.lib
}

proc flow_settings {} {
  global platform_dir

  # Wire estimates
  source $platform_dir/setRC.tcl

  # Clock wires are estimated on M5, where the tree is routed, rather than by the
  # platform's mean, which is nearly three times as resistive.
  set_wire_rc -clock -layer M5

  # The kit leaves M8 and M9 without resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

  # Routing layers: signals to M7, supplies to M9
  set block [ord::get_db_block]
  set m2 [[[ord::get_db] getTech] findLayer M2]
  if {[$block findTrackGrid $m2] ne "NULL"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }

  # Repairs keep to LVT, as synthesis does for all but its late paths. Left
  # free, they turn most cells into RVT to save leakage, and the netlist then
  # needs libraries that synthesis and equivalence do not read.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* *_ASAP7_75t_R *_ASAP7_75t_SL}
}

# Load the previous stage, or the netlist for the first one. Behind the clock
# tree (::clock_tree_built set by the stage) the clocks are propagated, the
# flow's own lead model is left out, and the SDC is read once wires are
# estimated, so that port budgets count from the registers' mean arrival.
proc read_stage {stage} {
  global design results_dir
  if {$stage eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $design
  } else {
    read_db $results_dir/$stage.odb
  }
  set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set sdc_files [list $::env(SDC_FILE)]
  if {$tree} {
    flow_settings
    load_parasitics
  } elseif {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    lappend sdc_files $::env(FLOW_SDC)
  }
  foreach sdc $sdc_files {
    read_constraints $sdc
  }
  if {$tree} {
    set_propagated_clock [all_clocks]
  } else {
    flow_settings
  }
}

# A constraint that names nothing, or any other warning, stops the flow
proc read_constraints {sdc} {
  set warnings [lsearch -all -inline -regexp [split [captured "read_sdc $sdc"] \n] {WARNING|Warning|ERROR|Error}]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings from $sdc"
  }
}

# Wire parasitics from the most that the database holds: routed wires,
# global routes or placement
proc load_parasitics {} {
  global platform_dir results_dir
  set routed 0
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
    if {!$guided && [llength [$net getGuides]]} {
      set guided 1
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results_dir/extracted.spef
    read_spef $results_dir/extracted.spef
  } elseif {$guided} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Runs a command and returns what it printed
proc captured {command} {
  global results_dir
  set file $results_dir/captured.txt
  sta::redirect_file_begin $file
  set failed [catch {uplevel #0 $command} message]
  sta::redirect_file_end
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return $text
}

# Netlists leave out the taps, which have no logic
proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results_dir/$stage.v
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates, with a ~ after it where the clock arrives inverted
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName][expr {$inverted ? "~" : ""}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Endpoints that no constraint times. Pins fed straight from a reset pin are
# left out: the resets are asynchronous at the pin and bounded by set_max_delay
# without an arrival, which the count still lists. Scan pins that are still
# open are left out until the chains are stitched.
proc unconstrained_endpoints {} {
  set block [ord::get_db_block]
  set found {}
  foreach line [split [captured {check_setup -verbose -unconstrained_endpoints}] \n] {
    if {![regexp {^\s+(\S+)/(\w+)\s*$} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      lappend found $inst_name/$pin_name
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$pin_name in {SE SI} && [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[reset_pin_behind $iterm] eq ""} {
      lappend found $inst_name/$pin_name
    }
  }
  return $found
}

proc reset_pin_behind {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {core_rst_n port_rst_n trst_n}} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}


# Macro clocks
# The clock pin that each macro input is checked against, from the macro's
# Liberty view, as {cell {pin clock_pin}}
proc macro_check_clocks {} {
  global views_dir
  set found {}
  foreach file [lsort [glob $views_dir/*.lib]] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regexp {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell
    set headers [regexp -all -inline -indices {\n\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)} $text]
    for {set i 0} {$i < [llength $headers]} {incr i 2} {
      set start [lindex $headers $i 1]
      set end [expr {$i + 2 < [llength $headers] ? [lindex $headers [expr {$i + 2}] 0] : [string length $text]}]
      set pin [string range $text {*}[lindex $headers [expr {$i + 1}]]]
      if {[regexp {related_pin\s*:\s*"?(\w+)"?\s*;\s*timing_type\s*:\s*setup_rising} [string range $text $start $end] -> clock_pin]} {
        dict set found $cell $pin $clock_pin
      }
    }
  }
  return $found
}

# Clock arrival at a pin on the rising edge, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock edge arrives at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Macro clock pins, each with the register clock pins that launch data into
# the macro inputs checked against it, as {macro_clock_pin register_clock_pins}
proc macro_clock_launchers {} {
  set checks [macro_check_clocks]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $checks $cell]} {
      continue
    }
    set inputs {}
    dict for {pin clock_pin} [dict get $checks $cell] {
      dict lappend inputs $clock_pin {*}[get_pins -quiet "[$inst getName]/$pin*"]
    }
    dict for {clock_pin pins} $inputs {
      set launchers {}
      foreach start [get_fanin -to $pins -startpoints_only] {
        if {[get_property $start is_register_clock] && ![is_macro_pin $start]} {
          lappend launchers $start
        }
      }
      lappend found [get_pins "[$inst getName]/$clock_pin"] $launchers
    }
  }
  return $found
}

proc is_macro_pin {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [[$inst getMaster] isBlock]
}

# Rising-edge register clock pins of a clock, macros and clock gates left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![is_macro_pin $pin] && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Lead of a macro clock pin over the mean arrival of its launching registers
proc macro_clock_lead {clock_pin launchers scene} {
  return [expr {[mean_arrival $launchers $scene] - [clock_arrival $clock_pin $scene]}]
}

# Timing and size of a stage in one line, setup worst over the corners being
# the slow one and hold the fast one
proc report_figures {stage} {
  set values {}
  foreach {name command} {
    setup_wns {report_wns -max} setup_tns {report_tns -max} setup_worst {report_worst_slack -max}
    hold_wns {report_wns -min} hold_tns {report_tns -min} hold_worst {report_worst_slack -min}
  } {
    if {![regexp {(-?[\d.]+)\s*$} [string trim [captured $command]] -> value]} {
      error "report_figures: no figure from $command"
    }
    lappend values $name $value
  }
  set cells 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend values cells $cells cell_area [format %.1f $area]
  puts "figures $stage: $values"
  return $values
}

# Violations in a report of the detailed router
proc route_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Shift and capture modes timed beside the functional one, each at both
# corners on the extracted wires. Sign-off times all three, and shift mode
# checks hold between port_clk and core_clk, which the functional mode leaves
# out. The functional mode is named and read again, since naming it drops its
# constraints.
proc add_test_modes {} {
  global results_dir
  set_mode func
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef -name extracted $results_dir/extracted.spef
  set libraries {slow {} fast {}}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_SS_* $name]} {
      dict lappend libraries slow $name
    } elseif {[string match *_FF_* $name]} {
      dict lappend libraries fast $name
    } else {
      dict lappend libraries slow $name
      dict lappend libraries fast $name
    }
  }
  foreach mode {shift capture} {
    set_mode $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] -spef extracted
    }
    read_constraints [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
    set_propagated_clock [all_clocks]
  }
  set_mode func
}
