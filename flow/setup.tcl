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

  # Repairs take LVT and SLVT, as synthesis does. Left free, they turn most
  # cells into RVT to save leakage, and the netlist then needs libraries that
  # synthesis and equivalence do not read. SLVT is kept to the late paths by
  # the setup repair, and the SLVT share is checked on the placed netlist.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* *_ASAP7_75t_R}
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
  pad_history_selection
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

# History selection padding
# Each drop_q register ORs one of 512 history bits, picked by the fold pointer,
# and the eleven selections read the same history flops. Packed at the
# placement density they overflowed two vertical edges of the global route. The
# cells of their fan-in cones keep one free site on each side, in every stage
# that places or legalizes, so that the selection spreads over more columns.
# The stages that repair apply it again before they legalize, so that a buffer
# that a repair puts into a cone is padded too.
proc pad_history_selection {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach inst [$block getInsts] {
    if {[string match {u_core.u_history.drop_q*} [$inst getName]]} {
      set data [$inst findITerm D]
      if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        lappend frontier [$data getNet]
      }
    }
  }
  if {![llength $frontier]} {
    error "pad_history_selection: no drop_q register found"
  }
  set cone {}
  set seen_nets {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen_nets [$net getName]]} {
      continue
    }
    dict set seen_nets [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach iterm [signal_iterms $inst INPUT] {
      if {[$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  set names [dict keys $cone]
  set_placement_padding -instances [get_cells $names] -left 1 -right 1
  puts "pad_history_selection: [llength $names] cells in the drop_q cones padded by one site each side"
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

# Netlists leave out the taps, which have no logic. From the spares stage on,
# a stage saves nothing unless every spare is as the spares stage left it and
# no tie cell drives more than its limit.
proc save_stage {stage} {
  global results_dir spare_stages
  if {$stage in $spare_stages} {
    audit_spares $stage [expr {$stage ne "spares"}]
    check_tie_fanout $stage
  }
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

# Spare cells
# The spares stage writes spares.tsv beside its database, one line a spare
# cell, and later stages are held to it.
set spare_stages {spares scan_stitch detail_place cts global_route detail_route eco leakage fill}
set spare_columns {instance cell cluster kind x_um y_um orientation domain}

# Tie cells
# A tie cell drives at most this many loads, input pins and output ports alike
set tie_fanout_limit 8

proc tie_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Every constant load of the logic on a tie cell of its own. The spare ties are
# kept whole, because their nets are dont_touch.
proc repair_logic_ties {} {
  set tie_masters {}
  foreach inst [tie_cells] {
    set master_name [[$inst getMaster] getName]
    dict set tie_masters $master_name [expr {[string match TIEHI* $master_name] ? "H" : "L"}]
  }
  dict for {master_name pin} $tie_masters {
    repair_tie_fanout -separation 1.0 $master_name/$pin
  }
}

# Stops on any tie cell over the limit, and returns the count of ties and the
# most loads with the tie that drives them
proc check_tie_fanout {label} {
  global tie_fanout_limit
  set counts {}
  foreach inst [tie_cells] {
    set loads 0
    foreach iterm [signal_iterms $inst OUTPUT] {
      if {[$iterm getNet] ne "NULL"} {
        incr loads [net_loads [$iterm getNet]]
      }
    }
    lappend counts [list [$inst getName] $loads]
  }
  if {![llength $counts]} {
    error "ties: no TIEHI or TIELO cell found after $label"
  }
  set counts [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $counts]]
  lassign [lindex $counts 0] most_tie most
  set over 0
  foreach entry $counts {
    lassign $entry name loads
    if {$loads > $tie_fanout_limit} {
      if {$over < 20} {
        puts "ties: $name drives $loads loads, over $tie_fanout_limit"
      }
      incr over
    }
  }
  if {$over} {
    error "ties: $over of [llength $counts] tie cells drive more than $tie_fanout_limit loads\
      after $label, the most $most on $most_tie"
  }
  puts "ties: [llength $counts] tie cells after $label, at most $most loads, on $most_tie"
  return [list [llength $counts] $most $most_tie]
}

proc def_orient {orient} {
  return [dict get {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW} $orient]
}

proc read_spare_table {file} {
  global spare_columns
  if {![file readable $file]} {
    error "spares: $file is missing"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne [join $spare_columns \t]} {
    error "spares: $file does not begin with the header '[join $spare_columns]'"
  }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $spare_columns]} {
      error "spares: $file:$number: cannot read '$line'"
    }
    set row {}
    foreach column $spare_columns field $fields {
      dict set row $column $field
    }
    lappend rows $row
  }
  if {![llength $rows]} {
    error "spares: $file lists no spare cell"
  }
  return $rows
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# What is wrong with one spare, against its line of the table. The scan pins
# are open until the chains are stitched.
proc spare_problems {row ties stitched} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  dict with row {}
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    return [list "$instance is missing"]
  }
  set found {}
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    lappend found "$instance is $master, not $cell"
  }
  lassign [$inst getLocation] x y
  if {$x != round($x_um * $dbu) || $y != round($y_um * $dbu)} {
    lappend found [format "%s moved to (%.3f %.3f) from (%s %s)" $instance [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] $x_um $y_um]
  }
  if {[def_orient [$inst getOrient]] ne $orientation} {
    lappend found "$instance turned to [def_orient [$inst getOrient]] from $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend found "$instance is [$inst getPlacementStatus], not fixed"
  }
  switch -- $kind {
    tielo {
      foreach iterm [signal_iterms $inst OUTPUT] {
        if {[$iterm getNet] eq "NULL"} {
          lappend found "$instance drives no net"
        }
      }
    }
    flop {
      set data [[$inst findITerm D] getNet]
      set driver [expr {$data eq "NULL" ? "" : [net_driver $data]}]
      if {$driver eq "" || [[$driver getInst] getName] ni [dict get $ties $cluster]} {
        lappend found "D of $instance is not on a tie net of $cluster"
      }
      set clock [clock_source [$inst findITerm CLK]]
      if {$clock ne $domain} {
        lappend found "CLK of $instance traces to '$clock', not to $domain"
      }
      if {$stitched} {
        set enable [clock_source [$inst findITerm SE]]
        if {$enable ne "scan_en"} {
          lappend found "SE of $instance traces to '$enable', not to scan_en"
        }
        set scan_input [[$inst findITerm SI] getNet]
        if {$scan_input eq "NULL" || ([net_driver $scan_input] eq "" && ![llength [$scan_input getBTerms]])} {
          lappend found "SI of $instance is not driven"
        }
        set scan_output [[$inst findITerm QN] getNet]
        if {$scan_output eq "NULL" || [net_loads $scan_output] == 0} {
          lappend found "QN of $instance drives nothing"
        }
      }
    }
    default {
      foreach iterm [signal_iterms $inst INPUT] {
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        if {$driver eq "" || [[$driver getInst] getName] ni [dict get $ties $cluster]} {
          lappend found "[[$iterm getMTerm] getName] of $instance is not on a tie net of $cluster"
        }
      }
      foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [net_loads $net]} {
          lappend found "[[$iterm getMTerm] getName] of $instance drives [net_loads $net] loads"
        }
      }
    }
  }
  return $found
}

# Counts the spares that are as the table has them, and stops on any other
proc audit_spares {label {stitched 1} {table ""}} {
  global results_dir
  if {$table eq ""} {
    set table $results_dir/spares.tsv
  }
  set rows [read_spare_table $table]
  set ties {}
  foreach row $rows {
    dict lappend ties [dict get $row cluster]
    if {[dict get $row kind] eq "tielo"} {
      dict lappend ties [dict get $row cluster] [dict get $row instance]
    }
  }
  set problems {}
  set good 0
  foreach row $rows {
    set found [spare_problems $row $ties $stitched]
    if {[llength $found]} {
      lappend problems {*}$found
    } else {
      incr good
    }
  }
  puts "spares: $good of [llength $rows] in place after $label"
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      puts "spares: $problem"
    }
    if {[llength $problems] > 20} {
      puts "spares: [expr {[llength $problems] - 20}] more problems"
    }
    error "spares: [expr {[llength $rows] - $good}] of [llength $rows] spares out of place after $label"
  }
}

# Spare cells found by their names, spare_cNN_KIND in the clusters and
# spare_pN_KIND beside the register port, as {name {cluster kind inst}}. A
# group that holds several cells of a kind numbers them (spare_c05_tielo_2).
proc spare_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([cp]\d+)_([a-z0-9]+)(?:_\d+)?$} [$inst getName] -> cluster kind]} {
      dict set found [$inst getName] [list $cluster $kind $inst]
    }
  }
  return $found
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The nearest of a list of {name x y} points to x y, as {name straight manhattan}
proc nearest_point {points x y} {
  set best ""
  foreach point $points {
    lassign $point name px py
    set straight [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $straight < [lindex $best 1]} {
      set best [list $name $straight]
    }
  }
  return $best
}

# Distances between the spares and the logic, in um, measured between cell
# centres and to the centre of each cluster's bounding box. The register
# port's pin registers are its port_clk flops.
proc spare_figures {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set spares [spare_cells]
  set boxes {}
  set core_flops {}
  set port_flops {}
  dict for {name entry} $spares {
    lassign $entry cluster kind inst
    set box [$inst getBBox]
    if {[string match c* $cluster]} {
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $boxes $cluster]} {
        lassign [dict get $boxes $cluster] x1 y1 x2 y2
        set edges [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
      dict set boxes $cluster $edges
    }
    if {$kind eq "flop"} {
      lassign [inst_centre $inst] x y
      if {[string match c* $cluster]} {
        lappend core_flops [list $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
      } else {
        lappend port_flops [list $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
    }
  }
  set clusters {}
  dict for {cluster edges} $boxes {
    lassign $edges x1 y1 x2 y2
    lappend clusters [list $cluster [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
  }
  if {![llength $clusters] || ![llength $core_flops] || ![llength $port_flops]} {
    error "spares: [llength $clusters] clusters, [llength $core_flops] cluster flops and [llength $port_flops] port flops found"
  }

  # Before legal placement a cell may still lie on a macro. Such cells are
  # counted and left out, since the legalizer will move them onto a row.
  set row_spans {}
  set row_bottom ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    if {$row_bottom eq "" || [$box yMin] < $row_bottom} {
      set row_bottom [$box yMin]
    }
  }

  set straight {"" 0.0 ""}
  set manhattan {"" 0.0 ""}
  set from_flop {"" 0.0 ""}
  set port_registers {}
  set pin_registers {}
  set off_rows 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [dict exists $spares $name]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set row_y [expr {$row_bottom + $row_height * int(floor(($y - $row_bottom) / $row_height))}]
    set on_row 0
    if {[dict exists $row_spans $row_y]} {
      foreach span [dict get $row_spans $row_y] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          set on_row 1
        }
      }
    }
    if {!$on_row} {
      incr off_rows
      continue
    }
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set near_straight ""
    set near_manhattan ""
    foreach cluster $clusters {
      lassign $cluster cluster_name cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$near_straight eq "" || $distance < [lindex $near_straight 1]} {
        set near_straight [list $cluster_name $distance]
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$near_manhattan eq "" || $distance < [lindex $near_manhattan 1]} {
        set near_manhattan [list $cluster_name $distance]
      }
    }
    if {[lindex $near_straight 1] > [lindex $straight 1]} {
      set straight [list $name [lindex $near_straight 1] [lindex $near_straight 0]]
    }
    if {[lindex $near_manhattan 1] > [lindex $manhattan 1]} {
      set manhattan [list $name [lindex $near_manhattan 1] [lindex $near_manhattan 0]]
    }
    lassign [nearest_point $core_flops $x $y] flop distance
    if {$distance > [lindex $from_flop 1]} {
      set from_flop [list $name $distance $flop]
    }
    if {[regexp {^(DFF|SDF)} [$master getName]] && [clock_source [$inst findITerm CLK]] eq "port_clk"} {
      lappend port_registers [list $name $x $y]
      if {[string match u_regport_port.* $name]} {
        lappend pin_registers [list $name $x $y]
      }
    }
  }
  if {![llength $pin_registers]} {
    error "spares: no port_clk flop of u_regport_port found"
  }

  set from_port_flop {"" 0.0 ""}
  foreach register $port_registers {
    lassign $register name x y
    lassign [nearest_point $port_flops $x $y] flop distance
    if {$distance > [lindex $from_port_flop 1]} {
      set from_port_flop [list $name $distance $flop]
    }
  }
  set port_spares {}
  foreach flop [lsort -index 0 $port_flops] {
    lassign $flop name x y
    lassign [nearest_point $pin_registers $x $y] register distance
    lappend port_spares [list $name $distance $register]
  }
  return [dict create clusters $clusters straight $straight manhattan $manhattan from_flop $from_flop \
    from_port_flop $from_port_flop port_spares $port_spares port_registers [llength $port_registers] \
    pin_registers [llength $pin_registers] off_rows $off_rows]
}

# Cell and macro area of the netlist, each flop counted at the area of its scan twin, as it will
# be after the scan swap
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])(_ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFHx$drive$suffix
  }
  return ""
}

proc placed_areas {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} {
      set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
  return [list $cell_area $macro_area]
}
