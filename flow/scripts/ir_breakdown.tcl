# Static drop of one supply net, split by layer group
#
# The grid is solved once as built and then again with the resistance of one
# more group of layers taken out each time, from the bumps down. The drop that
# goes away at each step is what that group takes. Instance power comes from a
# power report of the workload (instance and total_w columns), and the feed
# points from the bump file. Sheet and via resistances follow the platform's
# wire models. M8 and M9 have none there, so they take M7's sheet resistance.

set net_name $::env(IR_NET)
set power_file $::env(IR_POWER)
set bumps_file $::env(IR_BUMPS)
set volts 0.63

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "ir_breakdown: no net $net_name"
}

# Resistance per square from the wire model, in ohms
set model [open $::env(PLATFORM_DIR)/setRC.tcl]
set sheet {}
set cut {}
foreach line [split [read $model] "\n"] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer per_um]} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    dict set sheet $layer [expr {$per_um * 1000.0 * $width}]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer ohms]} {
    dict set cut $layer [expr {$ohms * 1000.0}]
  }
}
close $model
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $sheet $layer] && ![dict exists $cut $layer]} {
    error "ir_breakdown: the wire model gives no resistance for $layer"
  }
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]

# Optional scale factors (layer and factor pairs) for what-if runs
if {[info exists ::env(IR_SCALE)]} {
  dict for {layer factor} $::env(IR_SCALE) {
    dict set sheet $layer [expr {[dict get $sheet $layer] * $factor}]
  }
}

proc set_resistances {zeroed} {
  global sheet cut tech
  dict for {layer ohms} [dict merge $sheet $cut] {
    [$tech findLayer $layer] setResistance [expr {$layer in $zeroed ? 1e-6 : $ohms}]
  }
}

# Instance power
set channel [open $power_file]
set header [split [gets $channel] "\t"]
set name_column [lsearch $header instance]
set power_column [lsearch $header total_w]
if {$name_column < 0 || $power_column < 0} {
  error "ir_breakdown: $power_file has no instance or total_w column"
}
set powers {}
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
}
close $channel

# Each macro draws the specification's figure (IR_MACRO_MW: master and mW
# pairs) on top of what the report gives its pins
set macro_mw $::env(IR_MACRO_MW)
set total 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
      set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    incr matched
  }
}
set reported 0.0
dict for {name watts} $powers {
  set reported [expr {$reported + $watts}]
}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set macro_total [expr {$macro_total + [dict get $macro_mw $master] * 1e-3}]
  }
}
# A power report of another layout (IR_TOLERANCE above 0.01) serves a what-if run only
set tolerance [expr {[info exists ::env(IR_TOLERANCE)] ? $::env(IR_TOLERANCE) : 0.01}]
if {abs($total - $macro_total - $reported) > $tolerance * $reported} {
  error [format "ir_breakdown: %.2f of the %.2f mW in %s lands on no instance of the layout" \
    [expr {($reported + $macro_total - $total) * 1e3}] [expr {$reported * 1e3}] $power_file]
}
puts [format "ir_breakdown: %s, %.2f mW on %d instances" $net_name [expr {$total * 1e3}] $matched]

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Feed points of the bump file, each the width of an M9 strap
set points {}
set channel [open $bumps_file]
set in_net 0
foreach line [split [read $channel] "\n"] {
  if {[regexp "^sources\\.$net_name = \\\[" $line]} {
    set in_net 1
  } elseif {$in_net && [regexp {^\]} $line]} {
    set in_net 0
  } elseif {$in_net && [regexp {\["(M\d)", ([\d.]+), ([\d.]+)\]} $line -> layer x y]} {
    lappend points [list $layer $x $y]
  }
}
close $channel
if {![llength $points]} {
  error "ir_breakdown: $bumps_file has no feed point of $net_name"
}

set vsrc_file $::env(IR_OUT)/${net_name}.vsrc
file mkdir $::env(IR_OUT)
set channel [open $vsrc_file w]
foreach point $points {
  lassign $point layer x y
  puts $channel [format "%.3f, %.3f, 1.6, %.3f" $x $y [expr {$net_name eq "VSS" ? 0.0 : $volts}]]
}
close $channel

# Worst drop with the given layers short-circuited, in mV, and where it is
proc worst_drop {zeroed stem} {
  global net_name volts vsrc_file
  set_resistances $zeroed
  analyze_power_grid -net $net_name -vsrc $vsrc_file -voltage_file $stem.csv
  set channel [open $stem.csv]
  gets $channel
  set worst 0.0
  set where {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ","] instance terminal layer x y voltage
    set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $instance $x $y]
    }
  }
  close $channel
  return [list [expr {$worst * 1e3}] $where]
}

set out_dir $::env(IR_OUT)
file mkdir $out_dir
set steps {
  "as built" {}
  "M9, V8, M8" {M9 V8 M8}
  "V7, M7, V6, M6, V5" {V7 M7 V6 M6 V5}
  "M5, V4, M4" {M5 V4 M4}
  "V3, M3, V2" {V3 M3 V2}
  "M2, V1, M1" {M2 V1 M1}
}
set zeroed {}
set previous {}
set rows {}
foreach {label layers} $steps {
  lappend zeroed {*}$layers
  lassign [worst_drop $zeroed $out_dir/${net_name}_[llength $zeroed]] drop where
  if {$previous ne ""} {
    lappend rows [format "%-22s %7.2f mV taken" $label [expr {$previous - $drop}]]
  } else {
    lappend rows [format "%-22s %7.2f mV worst, %.2f%%, at %s" $label $drop [expr {$drop / $volts / 10}] $where]
  }
  set previous $drop
}
lappend rows [format "%-22s %7.2f mV left" "with every layer" $previous]
set report [open $out_dir/${net_name}.txt w]
foreach row $rows {
  puts $row
  puts $report $row
}
close $report
