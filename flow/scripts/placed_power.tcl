# Instance power of a placed design, for ir_breakdown.tcl before the design is routed
#   POWER_DB        the layout database
#   POWER_ACTIVITY  pin activities of a workload on its netlist, as a sign-off power run writes
#                   them to activity/activity.tcl
#   POWER_OUT       the instance table to write (instance and total_w columns)
# Wires are estimated from the placement, and the clocks are ideal with no tree, so the tree's
# buffers and wires are left out.

set ::env(RESULTS_DIR) [file dirname $::env(POWER_OUT)]
source [file join [file dirname [info script]] .. setup.tcl]
read_db $::env(POWER_DB)
read_constraints $::env(SDC_FILE)
flow_settings
estimate_parasitics -placement

if {![file readable $::env(POWER_ACTIVITY)]} {
  error "placed_power: no activity file $::env(POWER_ACTIVITY)"
}
# Each line of the file gives a pin or port, its transitions per second and its duty. They are
# set as transitions per core_clk period, which is 1 ns in func.
set activity {}
set channel [open $::env(POWER_ACTIVITY)]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $channel
if {![dict size $activity]} {
  error "placed_power: no activity in $::env(POWER_ACTIVITY)"
}
set period_s [expr {[get_property [get_clocks core_clk] period] * 1e-12}]
set found 0
foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity $option $object -activity [expr {$density * $period_s}] -duty $duty -clock core_clk
      incr found
    }
  }
}
puts "placed_power: [dict size $activity] activities read, $found pins and ports set"

set corner [sta::find_corner slow]
set channel [open $::env(POWER_OUT) w]
puts $channel "instance\ttotal_w"
set total 0.0
set count 0
foreach inst [get_cells *] {
  set watts [lindex [sta::instance_power $inst $corner] 3]
  puts $channel "[get_full_name $inst]\t$watts"
  set total [expr {$total + $watts}]
  incr count
}
close $channel
report_power -corner slow
puts [format "placed_power: %d instances, %.2f mW in %s" $count [expr {$total * 1e3}] $::env(POWER_OUT)]
