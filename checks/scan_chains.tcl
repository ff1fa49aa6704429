# Chain table from a scan definition, one line a chain

lassign $argv scandef table
if {$table eq "" || ![file readable $scandef]} {
  puts stderr "scan_chains: usage: scan_chains.tcl SCAN_DEFINITION TABLE, with a readable scan definition"
  exit 1
}

set file [open $scandef]
set lines [split [read $file] \n]
close $file

set declared -1
set chain ""
set chains {}
set line_number 0
foreach line $lines {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN) .*;$} $line]} {
    continue
  }
  if {[regexp {^SCANCHAINS (\d+) ;$} $line -> declared]} {
    continue
  }
  if {[regexp {^- (\S+)$} $line -> name]} {
    set chain ""
    continue
  }
  if {[regexp {^\+ START PIN scan_in\[(\d+)\]$} $line -> chain]} {
    if {[dict exists $chains $chain]} {
      puts stderr "scan_chains: $scandef:$line_number: scan_in\[$chain\] starts a second chain"
      exit 1
    }
    dict set chains $chain {flops 0 lockups 0 stop ""}
    continue
  }
  if {$line eq "+ ORDERED"} {
    continue
  }

  # Scan flops pass SI to QN and cost a cycle. Lockup latches pass D to Q
  # within the cycle.
  if {$chain ne "" && [regexp {^(\S+) \( IN (\w+) \) \( OUT (\w+) \)$} $line -> instance in out]} {
    switch -- "$in $out" {
      "SI QN" { dict with chains $chain { incr flops } }
      "D Q" { dict with chains $chain { incr lockups } }
      default {
        puts stderr "scan_chains: $scandef:$line_number: element $instance has pins $in and $out"
        exit 1
      }
    }
    continue
  }
  if {$chain ne "" && [regexp {^\+ STOP PIN scan_out\[(\d+)\] ;$} $line -> stop]} {
    dict set chains $chain stop $stop
    set chain ""
    continue
  }
  if {[regexp {^END (SCANCHAINS|DESIGN)$} $line]} {
    continue
  }
  puts stderr "scan_chains: $scandef:$line_number: cannot read '$line'"
  exit 1
}

if {$declared < 1 || [dict size $chains] != $declared} {
  puts stderr "scan_chains: $scandef declares $declared chains and defines [dict size $chains]"
  exit 1
}

set output [open $table w]
foreach chain [lsort -integer [dict keys $chains]] {
  dict with chains $chain {
    if {$stop ne $chain} {
      puts stderr "scan_chains: chain from scan_in\[$chain\] stops at scan_out\[$stop\]"
      exit 1
    }
    if {$flops == 0} {
      puts stderr "scan_chains: chain $chain has no flops"
      exit 1
    }
    puts $output "$chain $flops $lockups [expr {$flops % 2}]"
  }
}
close $output
puts "scan_chains: $declared chains read from $scandef"
