# A saved layout with its most loaded tie cell given loads of other ties until
# it drives one more than the limit, on which the tie check must fail

source [file join [file dirname [info script]] .. setup.tcl]
if {![file readable $::env(TIE_CHECK_DB)]} {
  error "ties: $::env(TIE_CHECK_DB) is missing"
}
read_db $::env(TIE_CHECK_DB)

proc tie_net {inst} {
  return [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
}

set ties [tie_cells]
set target ""
foreach inst $ties {
  if {[tie_net $inst] ne "NULL" && ($target eq "" || [net_loads [tie_net $inst]] > [net_loads [tie_net $target]])} {
    set target $inst
  }
}
if {$target eq ""} {
  error "tie_overload: no tie cell drives a net"
}
set net [tie_net $target]
$net setDoNotTouch 0

# Loads of the logic's ties, whose nets and cells are not dont_touch
foreach inst $ties {
  if {[net_loads $net] > $tie_fanout_limit} {
    break
  }
  if {$inst eq $target || [tie_net $inst] eq "NULL" || [[tie_net $inst] isDoNotTouch]} {
    continue
  }
  foreach iterm [[tie_net $inst] getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch] && [net_loads $net] <= $tie_fanout_limit} {
      $iterm disconnect
      $iterm connect $net
      puts "tie_overload: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$inst getName] to [$target getName]"
    }
  }
}
puts "tie_overload: [$target getName] drives [net_loads $net] loads"
check_tie_fanout "[file tail $::env(TIE_CHECK_DB)] with [$target getName] overloaded"
