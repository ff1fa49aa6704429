# Design read and flow settings shared by every layout stage

set design unst_bpu
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
} else {
  set_thread_count 4
}

# Technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef

# Slow corner
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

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

# Load the previous stage, or the netlist for the first one
proc read_stage {stage} {
  global design results_dir
  if {$stage eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $design
  } else {
    read_db $results_dir/$stage.odb
  }
  # A constraint that names nothing, or any other warning, stops the flow
  set sdc_files [list $::env(SDC_FILE)]
  if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    lappend sdc_files $::env(FLOW_SDC)
  }
  foreach sdc $sdc_files {
    set warnings [lsearch -all -inline -regexp [split [captured "read_sdc $sdc"] \n] {WARNING|Warning|ERROR|Error}]
    if {[llength $warnings]} {
      error "[llength $warnings] warnings from $sdc"
    }
  }
  flow_settings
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

