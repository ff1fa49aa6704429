# Flat timing of the block's ports in one mode at one corner, and the constraints of its context

set mode $::env(MODE)
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set out_dir $::env(CONTEXT_DIR)
set name "context_check $mode $corner"
file mkdir $out_dir

# Cells of this corner only, as for the timing model
# SEQ_DIR holds copies of the SEQ libraries whose clock gates pass every edge.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set library [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    if {$group eq "SEQ"} {
      set library $::env(SEQ_DIR)/[regsub {\.gz$} [file tail $library] {}]
      if {![file isfile $library]} {
        error "$name: $library is missing"
      }
    }
    read_liberty $library
  }
}
foreach view [lsort [glob $::env(VIEWS_DIR)/*.lib]] {
  read_liberty $view
}

read_verilog $::env(NETLIST)
link_design unst_bpu
read_spef $::env(SPEF_FILE)

sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || [regexp -nocase {warning|error} $messages] || ![llength [all_clocks]]} {
  error "$name: $::env(SDC_FILE) does not read cleanly[expr {$failed ? ": $message" : ""}]"
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Constraints as read
write_sdc $out_dir/flat.sdc
set channel [open $out_dir/flat.sdc]
set statements {}
set statement ""
foreach line [split [read $channel] \n] {
  append statement [string trimright $line \\]
  if {[string index $line end] ne "\\"} {
    lappend statements [regsub -all {\s+} [string trim $statement] " "]
    set statement ""
  }
}
close $channel

# Sort the statements for the context. A port delay that counts from a
# register inside the block moves to a virtual twin of its clock, whose
# source latency is that register's clock arrival here. Outputs take a
# second twin, since the timer reads the reference register's late arrival
# for an output's setup check and its early arrival for the hold check.
set shapes {}
set clock_ports {}
set uncertainties {}
set references {}
set delayed {}
set kept {}
set delays {}
set exceptions {}
set derates {}
set inner_derates {}
foreach statement $statements {
  if {$statement eq "" || [string match #* $statement] || [string match "current_design *" $statement]} {
    continue
  }
  if {[regexp {^create_clock -name (\S+) (-period \S+(?: -waveform \{[^\}]*\})?) \[get_ports \{(\S+)\}\]$} $statement -> clock shape source]} {
    dict set shapes $clock $shape
    lappend clock_ports $source
    lappend kept $statement
  } elseif {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$} $statement -> side value clock]} {
    dict set uncertainties $clock $side $value
    lappend kept $statement
  } elseif {[regexp {^set_propagated_clock \[get_clocks \{\S+\}\]$} $statement]} {
    lappend kept $statement
  } elseif {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$} $statement -> command value clock side pin port]} {
    if {$pin ne ""} {
      if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        error "$name: $clock has port delays from [dict get $references $clock] and from $pin"
      }
      dict set references $clock $pin
      set clock [expr {$command eq "set_input_delay" ? "${clock}_budget" : "${clock}_out_budget"}]
    }
    if {$command eq "set_input_delay"} {
      dict set delayed $port 1
    }
    lappend delays "$command $value -clock \[get_clocks {$clock}\] $side -add_delay \[get_ports {$port}\]"
  } elseif {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path) } $statement]} {
    if {[regexp {get_pins|get_cells|get_nets} $statement]} {
      error "$name: an exception names objects inside the block: $statement"
    }
    lappend exceptions $statement
  } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{\S+\}\]$} $statement]
            || [regexp {^set_load -pin_load \S+ \[get_ports \{\S+\}\]$} $statement]} {
    lappend kept $statement
  } elseif {[regexp {^set_timing_derate (-early|-late) (\S+)$} $statement -> side value]} {
    dict set derates $side $value
  } elseif {[regexp {^set_timing_derate .* \[get_lib_cells \{(\S+)\}\]$} $statement -> cell]} {
    dict set inner_derates $cell 1
  } else {
    error "$name: cannot carry to the context: $statement"
  }
}

foreach cell [dict keys $inner_derates] {
  puts "context: the derates on $cell stay inside the block"
}
if {[lsort [dict keys $derates]] ne {-early -late}} {
  error "$name: expected the block's early and late derates, found '$derates'"
}

# Reference latency
set latencies {}
dict for {clock pin} $references {
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[lindex [get_pins $pin] 0] vertices] 0] rise $side]
    if {$path in {"" NULL}} {
      error "$name: no clock arrival at $pin"
    }
    lappend times [expr {[sta::time_sta_ui [$path arrival]] - $edge}]
  }
  dict set latencies $clock $times
  puts [format "%s: %s latency %.2f early, %.2f late, at %s" $name $clock {*}$times $pin]
}

# Context constraints
set channel [open $out_dir/context.sdc w]
puts $channel "# Context of unst_bpu in $mode mode at the $corner corner, written by flow/handoff/checks/context_flat.tcl"
puts $channel "# from [file tail $::env(SDC_FILE)]"
puts $channel "\n# clocks"
foreach statement $kept {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock) } $statement]} {
    puts $channel $statement
  }
}
puts $channel "\n# port budgets, from the clock arrival at the reference register inside the block"
puts $channel "# Inputs count from a twin of each clock with the reference's early and late arrival as"
puts $channel "# its latency. Outputs count from a second twin with the two swapped, because OpenSTA takes"
puts $channel "# the reference's late arrival for an output's setup check and its early one for hold."
dict for {clock times} $latencies {
  lassign $times early late
  puts $channel "# $clock at [dict get $references $clock]"
  foreach {twin first second} [list ${clock}_budget $early $late ${clock}_out_budget $late $early] {
    puts $channel "create_clock -name $twin [dict get $shapes $clock]"
    foreach side {-setup -hold} {
      if {[dict exists $uncertainties $clock $side]} {
        puts $channel "set_clock_uncertainty $side [dict get $uncertainties $clock $side] $twin"
      }
    }
    puts $channel [format "set_clock_latency -source -early %.4f \[get_clocks {%s}\]" $first $twin]
    puts $channel [format "set_clock_latency -source -late %.4f \[get_clocks {%s}\]" $second $twin]
  }
}
foreach statement $delays {
  puts $channel $statement
}
puts $channel "\n# exceptions"
foreach statement $exceptions {
  # The model's reset arcs are checks at its clock pin, with each register's
  # clock latency already taken off. The bound that ignores latency is cut by
  # the reference register's early latency to match.
  if {[regexp {^set_max_delay -ignore_clock_latency -from \[get_ports \{(\S+)\}\] -to \[get_clocks \{(\S+)\}\] (\S+)$} \
        $statement -> port clock bound] && [dict exists $latencies $clock]} {
    set early [lindex [dict get $latencies $clock] 0]
    puts $channel [format "set_max_delay -ignore_clock_latency -from \[get_ports {%s}\] -to \[get_clocks {%s}\] %.4f" \
      $port $clock [expr {$bound - $early}]]
    continue
  }
  dict for {clock times} $latencies {
    set statement [string map [list "\[get_clocks {$clock}\]" "\[get_clocks {$clock ${clock}_budget ${clock}_out_budget}\]"] $statement]
  }
  puts $channel $statement
}

puts $channel "\n# mode and loads"
foreach statement $kept {
  if {![regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock) } $statement]} {
    puts $channel $statement
  }
}

puts $channel "\n# derates"
dict for {side value} $derates {
  puts $channel "set_timing_derate $side $value"
}
puts $channel "# The model's delay arcs are written underated and its checks from derated"
puts $channel "# paths, so it takes the block's derates on its delays and none on its checks."
dict for {side value} $derates {
  puts $channel "set_timing_derate -cell_delay $side $value \[get_lib_cells {unst_bpu_*/unst_bpu}\]"
  puts $channel "set_timing_derate -cell_check $side 1.0 \[get_lib_cells {unst_bpu_*/unst_bpu}\]"
}
close $channel

# Port figures
# The context cannot share a clock path between a register of the block and
# the reference register, so the flat timing is read once more without CRPR.
# The columns of CRPR hold the credit that it gives the slacks, none where
# the timer reads a reference pin's arrival as data.
source [file dirname [info script]]/context_figures.tcl
set ports {}
foreach port [lsort -dictionary [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  if {$port in $clock_ports} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  set kind data
  if {$direction eq "input" && ![dict exists $delayed $port]} {
    set kind reset
  }
  lappend ports $port $direction $kind
}
set rows {}
foreach {port direction kind} $ports {
  foreach row [::context::figures $port $direction $kind $latencies] {
    dict set rows [lrange $row 0 2] $row
  }
}
set ::sta_crpr_enabled 0
foreach {port direction kind} $ports {
  foreach row [::context::figures $port $direction $kind] {
    set key [lrange $row 0 2]
    set credited [dict get $rows $key]
    foreach slack {5 9} {
      set with [lindex $credited $slack]
      set without [lindex $row $slack]
      if {$with ne "-" && $without ne "-"} {
        lset credited $slack+1 [format %.2f [expr {$with - $without}]]
      }
    }
    dict set rows $key $credited
  }
}
set ::sta_crpr_enabled 1

set channel [open $out_dir/flat.tsv w]
puts $channel [join $::context::columns \t]
dict for {key row} $rows {
  puts $channel [join $row \t]
}
close $channel
puts "$name: flat timing of [dict size $rows] port rows in $out_dir/flat.tsv"
