# Metal-only change on the released layout: spare pins reconnected, and only the nets that
# change are routed again

source [file join [file dirname [info script]] setup.tcl]

set block_def $::env(START_DEF)
set connections $::env(CONNECTIONS)
set reports $results_dir/reports
file mkdir $reports

read_def $block_def
set block [ord::get_db_block]

# DEF escapes the brackets of flattened names, the netlist does not. Port nets keep theirs.
proc def_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [def_name $name]]
  }
  return $net
}

# connections
# Each row moves one pin from its net in the released layout to its net after the change. A pin
# that is not where the row says stops the stage, since the list was then made from another layout.
set channel [open $connections]
set header [gets $channel]
if {$header ne "instance\tpin\tnet_before\tnet_after"} {
  error "metal_change: $connections does not begin with the header 'instance pin net_before net_after'"
}
set changed_nets {}
set changed_cells {}
set moved_pins 0
set new_nets 0
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    error "metal_change: cannot read '$line'"
  }
  lassign $fields inst_name pin_name old_name new_name
  # "-" stands for no net: an open output before, or a pin left open after
  if {$old_name eq "-"} {
    set old_name ""
  }
  if {$new_name eq "-"} {
    set new_name ""
  }
  set inst [$block findInst [def_name $inst_name]]
  if {$inst eq "NULL"} {
    error "metal_change: $inst_name is not in $block_def"
  }
  dict set changed_cells [$inst getName] 1
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal_change: $inst_name has no pin $pin_name"
  }
  set old_net [$iterm getNet]
  set present [expr {$old_net eq "NULL" ? "" : [$old_net getName]}]
  if {$present ne [def_name $old_name] && $present ne $old_name} {
    error "metal_change: $inst_name/$pin_name is on '$present', not on '$old_name'"
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
    dict set changed_nets $present 1
  }
  if {$new_name ne ""} {
    set net [find_net $block $new_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [def_name $new_name]]
      $net setSigType SIGNAL
      incr new_nets
    }
    $iterm connect $net
    dict set changed_nets [$net getName] 1
  }
  incr moved_pins
}
close $channel
puts "metal_change: $moved_pins pins moved, [dict size $changed_nets] nets changed, $new_nets of them new"

# A net left without pins is removed, since an old net can only lose its last pin to a new one
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset changed_nets $name
    puts "metal_change: $name has no pin left and is removed"
  }
}

# routing
# The wiring of every changed net is removed and routed again. The router keeps the sound wiring
# of all other nets and routes around it.
# A net's wiring is told by its length, shape count and extent
proc wire_signature {wire} {
  set box [$wire getBBox]
  return [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set routed_before {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $changed_nets [$net getName]]} {
    dict set routed_before [$net getName] [wire_signature $wire]
  }
}
dict for {name unused} $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Every other net is marked to be left as it is. The router may still move one to make way, but
# with the marks it moved fewer than half as many as without them.
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

flow_settings
global_route -start_incremental
global_route -end_incremental -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/metal_change_drc.rpt -droute_end_iter 64 -verbose 1

set violations [route_violations $reports/metal_change_drc.rpt]
set faults [check_wiring]
puts "metal_change: $violations routing violations, $faults wiring faults"
if {$violations || $faults} {
  write_def $results_dir/metal_change_failed.def
  error "metal_change: the change's routing is not clean, see $reports/metal_change_drc.rpt"
}

# Nets outside the change whose wiring the router moved to make way
set neighbours {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routed_before $name]} {
    set wire [$net getWire]
    if {$wire eq "NULL" || [wire_signature $wire] ne [dict get $routed_before $name]} {
      lappend neighbours $name
    }
  }
}
puts "metal_change: [dict size $changed_nets] nets routed again, [llength $neighbours] other nets moved"
set channel [open $results_dir/rerouted_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $channel "change $name"
}
foreach name [lsort $neighbours] {
  puts $channel "neighbour $name"
}
close $channel

# timing on the extracted wires, every mode at both corners
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
load_parasitics
add_test_modes
report_figures metal_change
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/metal_change_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/metal_change_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# spares and ties
# A spare that the change names is taken: it keeps its cell, place and clock, and each of its inputs
# must be driven, but it is no longer held to its ties. Every other spare is audited as in the
# layout stages, against the table without the taken ones.
set spare_rows [read_spare_table $::env(SPARE_TABLE)]
set ties {}
foreach row $spare_rows {
  dict lappend ties [dict get $row cluster]
  if {[dict get $row kind] eq "tielo"} {
    dict lappend ties [dict get $row cluster] [dict get $row instance]
  }
}
set kept_table $results_dir/spares_kept.tsv
set channel [open $kept_table w]
puts $channel [join $spare_columns \t]
set taken {}
set problems {}
foreach row $spare_rows {
  set name [dict get $row instance]
  if {![dict exists $changed_cells $name]} {
    puts $channel [join [lmap column $spare_columns {dict get $row $column}] \t]
    continue
  }
  lappend taken $name
  foreach problem [spare_problems $row $ties 1] {
    if {![regexp {is not on a tie net of|drives \d+ loads$} $problem]} {
      lappend problems $problem
    }
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [signal_iterms $inst INPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ([net_driver $net] eq "" && "INPUT" ni [lmap port [$net getBTerms] {$port getIoType}])} {
      lappend problems "[[$iterm getMTerm] getName] of $name is open after the change"
    }
  }
}
close $channel
foreach problem $problems {
  puts "spares: $problem"
}
if {[llength $problems]} {
  error "spares: [llength $problems] problems with the [llength $taken] spares that the change takes"
}
puts "spares: [llength $taken] taken by the change ([join $taken {, }]), each in its place with every input driven"
audit_spares "the metal change" 1 $kept_table
check_tie_fanout "the metal change"

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $results_dir/final.v
