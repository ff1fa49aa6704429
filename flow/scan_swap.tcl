# Scan flops in place of the plain ones of core_clk and port_clk

source [file join [file dirname [info script]] setup.tcl]
read_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

# ASAP7's scan_replace does not work, so the swap is done here. The scan flop
# has more pins than the plain one, which odb's swapMaster refuses, so the
# instance is made anew under the same name. SE and SI stay open until the
# chains are stitched after global placement.
proc make_scan_flop {inst twin} {
  set block [$inst getBlock]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  return $flop
}

set swapped {core_clk 0 port_clk 0}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])(_ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan_swap: no clock port found behind [$inst getName]"
  }
  if {$source in {core_clk~ port_clk~}} {
    error "scan_swap: [$inst getName] is clocked on the falling edge of [string trimright $source ~]"
  }
  if {$source ni {core_clk port_clk}} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx$drive$suffix]
  if {$twin eq "NULL"} {
    error "scan_swap: no SDFHx$drive$suffix for [$inst getName]"
  }
  make_scan_flop $inst $twin
  dict incr swapped $source
}

global_connect

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQx4} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "scan_swap: $left DFFHQx4 flops have no scan twin"
}

puts "scan_swap: [dict get $swapped core_clk] core_clk and [dict get $swapped port_clk] port_clk flops swapped, $kept others kept"

save_stage scan_swap
