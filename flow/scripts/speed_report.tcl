# Setup slack by path group and the worst paths, for the speed grade records
#   SPEED_DB         a layout database from before the clock tree, timed as the flow times it
#   SIGNOFF_DIR      or a sign-off run's folder, timed on its extracted wires and built tree, from a
#                    folder whose constraints/ holds that run's SDC (signoff_session.tcl)
#   SPEED_SDC        the mode's constraints, for SPEED_DB
#   SPEED_OUT        folder for groups.tsv, group_paths.tsv, worst.tsv and hold.tsv
#   SPEED_WORST      count of worst endpoints to describe, 20 unless set

set report_name speed_report
set out_dir $::env(SPEED_OUT)
file mkdir $out_dir

if {[info exists ::env(SPEED_DB)]} {
  set ::env(RESULTS_DIR) $out_dir
  source [file join [file dirname [info script]] .. setup.tcl]
  read_db $::env(SPEED_DB)
  read_constraints $::env(SPEED_SDC)
  if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    read_constraints $::env(FLOW_SDC)
  }
  flow_settings
  estimate_parasitics -placement
  set setup_corner {-corner slow}
  set hold_corner {-corner fast}
} elseif {[info exists ::env(SIGNOFF_DIR)]} {
  source [file join [file dirname [info script]] signoff_session.tcl]
  set setup_corner {}
  set hold_corner ""
} else {
  error "speed_report: set SPEED_DB or SIGNOFF_DIR"
}
set worst_count [expr {[info exists ::env(SPEED_WORST)] ? $::env(SPEED_WORST) : 20}]

set macro_cells {fakeregfile_128x64 fakeram7_64x256}

proc ref_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc on_macro {pin} {
  global macro_cells
  return [expr {![$pin is_top_level_port] && [ref_of $pin] in $macro_cells}]
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

# Worst path to every endpoint that the options select, as {slack endpoint startpoint path_end},
# worst first. An endpoint in two path groups keeps its worse path.
proc endpoint_paths {side corner args} {
  set worst {}
  foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint {*}$corner {*}$args] {
    set slack [get_property $path_end slack]
    set end [pin_name [get_property $path_end endpoint]]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack $end [pin_name [get_property $path_end startpoint]] $path_end]
    }
  }
  return [lsort -real -index 0 [dict values $worst]]
}

# Depth, cell mix and the share of wire delay of a path. The data path runs from the startpoint's
# output (register Q or port) to the endpoint, so the clock to Q delay is left out. A path end is
# read before the next search of paths, which frees it.
proc cell_mix {path_end} {
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  set wire 0.0
  set previous $first
  set cells 0
  set buffers 0
  set vt {L 0 SL 0 R 0}
  set drives {}
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[sta::pin_direction $pin] eq "input" || [$pin is_top_level_port]} {
      set wire [expr {$wire + $arrival - $previous}]
    } else {
      incr cells
      set ref [ref_of $pin]
      if {[regexp {^(BUF|INV|HB)} $ref]} {
        incr buffers
      }
      if {[regexp {x(\d+p?\d*)f?_ASAP7_75t_(L|SL|R)$} $ref -> drive flavour]} {
        dict incr vt $flavour
        dict incr drives x$drive
      }
    }
    set previous $arrival
  }
  set delay [expr {$last - $first}]
  set share [expr {$delay > 0 ? $wire / $delay : 0.0}]
  set drive_text [join [lmap {drive count} [lsort -stride 2 -dictionary $drives] {list $drive $count}] ", "]
  return [list $cells $buffers [format "%d / %d / %d" [dict get $vt L] [dict get $vt SL] [dict get $vt R]] \
    $drive_text [format %.1f $delay] [format %.1f $wire] [format %.2f $share]]
}

# One row of the group table: endpoints, failing endpoints, worst slack and its path
set group_rows {}
set group_worst {}
proc add_group {group subgroup paths} {
  global group_rows group_worst
  set failing 0
  foreach path $paths {
    if {[lindex $path 0] < 0} {
      incr failing
    }
  }
  if {[llength $paths]} {
    lassign [lindex $paths 0] slack end start path_end
    set slack [format %.1f $slack]
    lappend group_worst [concat [list $group $subgroup] [cell_mix $path_end]]
  } else {
    lassign {none - -} slack end start
  }
  lappend group_rows [list $group $subgroup [llength $paths] $failing $slack $start $end]
}

# ports by interface
set interfaces {
  {fetch request} {fetch_req_valid fetch_req_addr[*]} {}
  {fetch response} {} {fetch_req_ready fetch_rsp_valid fetch_rsp_taken[*] fetch_rsp_ckpt[*] fetch_rsp_meta[*]}
  {update and redirect} {upd_valid upd_addr[*] upd_meta[*] upd_ckpt[*] upd_br_valid[*] upd_taken[*] upd_redirect} {upd_ready}
  {register port} {rp_req rp_we rp_addr[*] rp_wdata[*]} {rp_ack rp_rdata[*]}
  {TAP} {tap_tms tap_tdi} {tap_tdo}
  {scan and test} {test_mode scan_en scan_in[*]} {scan_out[*]}
}
set reset_ports [get_ports {core_rst_n port_rst_n trst_n}]
foreach {interface inputs outputs} $interfaces {
  if {[llength $inputs]} {
    add_group "input" $interface [endpoint_paths max $setup_corner -from [get_ports $inputs]]
  }
  if {[llength $outputs]} {
    add_group "output" $interface [endpoint_paths max $setup_corner -from [all_clocks] -to [get_ports $outputs]]
  }
}

# The raw reset pins gate the handshake outputs, under a set_max_delay of their own.
add_group "reset" "core_rst_n to fetch_req_ready, fetch_rsp_valid, upd_ready" \
  [endpoint_paths max $setup_corner -from [get_ports core_rst_n] -to [get_ports {fetch_req_ready fetch_rsp_valid upd_ready}]]
add_group "reset" "port_rst_n to rp_ack" \
  [endpoint_paths max $setup_corner -from [get_ports port_rst_n] -to [get_ports rp_ack]]
add_group "reset" "reset pins to registers" [endpoint_paths max $setup_corner -from $reset_ports -to [all_registers -data_pins]]

# Register endpoints go to the stage that writes them, by register name. The loop table's
# speculative counts are written in P3 by a prediction and in U1 by training, so there the
# startpoint decides.
set stage_patterns {
  P0 {u_core.u_frontend.p1_* u_core.u_frontend.fetch_req_ready_q* u_core.u_history.fold_ptr*
      u_core.u_history.seq_ptr* u_core.u_history.path* u_core.u_history.pending* u_core.u_history.drop_q*
      u_core.u_history.enter_q* u_core.u_history.*fold.fold* u_core.u_ring.tail* u_core.u_ring.count*}
  P1 {*.p2_*}
  P2 {*.u_channel.hit* *.u_channel.ctr* *.u_channel.useful* *.u_channel.row* *.u_channel.entry_sel*
      *.u_channel.tag* *.u_corrector.weight* *.u_corrector.negative* *.u_corrector.magnitude*
      *.u_corrector.sc1_row* *.u_bimodal.counter* *.p3_*}
  P3 {u_core.u_predict.rsp_* u_core.u_loop.loop_spec*}
  P4 {u_core.u_history.gh* u_core.u_history.write_ptr* u_core.u_history.lag*}
  U0 {u_core.u_update.u1_* u_core.u_update.upd_ready_q* u_core.u_update.accept_pulse* u_core.u_update.redirect_pulse*}
  U1 {u_core.u_update.* u_core.u_loop.* u_core.u_ring.* u_core.u_history.restore*
      u_regport_core.update_count* u_regport_core.redirect_count*}
}
proc stage_of {endpoint startpoint} {
  global stage_patterns
  if {[string match u_core.u_loop.loop_spec* $endpoint] && [string match u_core.u_update.* $startpoint]} {
    return U1
  }
  foreach {stage patterns} $stage_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $endpoint]} {
        return $stage
      }
    }
  }
  return other
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![on_macro $pin]} {
    lappend register_clock_pins $pin
  }
}
set register_data_pins {}
foreach pin [all_registers -data_pins] {
  if {![on_macro $pin]} {
    lappend register_data_pins $pin
  }
}
set by_stage {}
foreach path [endpoint_paths max $setup_corner -from $register_clock_pins -to $register_data_pins] {
  lassign $path slack end start path_end
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
    set stage "crossing"
  } elseif {[string match */SI $end] || [string match lockup* $end]} {
    set stage "scan connection"
  } elseif {[get_name $capture] ne "core_clk"} {
    set stage "port_clk and tck"
  } else {
    set stage [stage_of $end $start]
  }
  dict lappend by_stage $stage $path
}
foreach stage {P0 P1 P2 P3 P4 U0 U1 other {port_clk and tck} crossing {scan connection}} {
  set paths [expr {[dict exists $by_stage $stage] ? [dict get $by_stage $stage] : {}}]
  add_group "register to register" $stage $paths
}

# clock gate enables, which all_registers leaves out
set gate_enables [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "direction == input && is_clock == 0"]
add_group "register to register" "clock gate enable" [endpoint_paths max $setup_corner -to $gate_enables]

# Macro pins: the two-port read address in P1 and write port in U2, the checkpoint macro's port,
# and the read data out of each
set macro_inputs {read {} write {} checkpoint {}}
set macro_clocks {two_port {} checkpoint {}}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64 || ref_name == fakeram7_64x256" *] {
  set checkpoint [expr {[get_property $cell ref_name] eq "fakeram7_64x256"}]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin is_clock] || $name in {clk rclk wclk}} {
      dict lappend macro_clocks [expr {$checkpoint ? "checkpoint" : "two_port"}] $pin
    } elseif {$checkpoint} {
      dict lappend macro_inputs checkpoint $pin
    } elseif {[regexp {^r} $name]} {
      dict lappend macro_inputs read $pin
    } else {
      dict lappend macro_inputs write $pin
    }
  }
}
foreach {kind label} {read "two-port read address, P1" write "two-port write port, U2" checkpoint "checkpoint macro"} {
  add_group "into macros" $label [endpoint_paths max $setup_corner -to [dict get $macro_inputs $kind]]
}
foreach {kind label} {two_port "two-port read data, P2" checkpoint "checkpoint read data, R2"} {
  add_group "out of macros" $label [endpoint_paths max $setup_corner -from [dict get $macro_clocks $kind]]
}

set channel [open $out_dir/groups.tsv w]
puts $channel [join {group subgroup endpoints failing worst_ps startpoint endpoint} \t]
foreach row $group_rows {
  puts $channel [join $row \t]
}
close $channel

# worst endpoints
set channel [open $out_dir/worst.tsv w]
puts $channel [join {slack_ps startpoint endpoint cells buffers lvt_slvt_rvt drives path_ps wire_ps wire_share} \t]
foreach path [lrange [endpoint_paths max $setup_corner] 0 [expr {$worst_count - 1}]] {
  lassign $path slack end start path_end
  puts $channel [join [concat [format %.1f $slack] [list $start $end] [cell_mix $path_end]] \t]
}
close $channel

set channel [open $out_dir/group_paths.tsv w]
puts $channel [join {group subgroup cells buffers lvt_slvt_rvt drives path_ps wire_ps wire_share} \t]
foreach entry $group_worst {
  puts $channel [join $entry \t]
}
close $channel

# Hold, at the fast corner where there is one
if {$hold_corner ne ""} {
  set channel [open $out_dir/hold.tsv w]
  puts $channel [join {slack_ps startpoint endpoint} \t]
  set paths [endpoint_paths min $hold_corner]
  set failing 0
  foreach path $paths {
    if {[lindex $path 0] < 0} {
      incr failing
    }
  }
  foreach path [lrange $paths 0 9] {
    lassign $path slack end start
    puts $channel [join [list [format %.1f $slack] $start $end] \t]
  }
  close $channel
  puts "speed_report: hold [llength $paths] endpoints, $failing failing, worst [format %.1f [lindex $paths 0 0]] ps"
}
puts "speed_report: [llength $group_rows] groups, $worst_count worst endpoints in $out_dir"
