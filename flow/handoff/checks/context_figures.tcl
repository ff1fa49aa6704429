# Port figures shared by the flat and the context sessions, in ps

namespace eval ::context {
  variable columns {port direction paths arrival_max required_max setup_slack setup_crpr
    arrival_min required_min hold_slack hold_crpr latency_term}

  proc number {value} {
    if {[string is double -strict $value] && abs($value) < 1e20} {
      return [format %.2f $value]
    }
    return -
  }

  proc seconds {value} {
    number [sta::time_sta_ui $value]
  }

  # The worst path end of a list, as {arrival required slack} at its end and
  # the arrival at its start
  proc worst {ends} {
    if {![llength $ends]} {
      return {- - - -}
    }
    set end [lindex $ends 0]
    foreach other $ends {
      if {[get_property $other slack] < [get_property $end slack]} {
        set end $other
      }
    }
    list [seconds [$end data_arrival_time]] [seconds [$end data_required_time]] \
      [number [get_property $end slack]] [seconds [[[$end path] start_path] arrival]]
  }

  proc ends {port direction side args} {
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    find_timing_paths $from [get_ports $port] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$args
  }

  # Where a reset pin meets its registers, the context bounds it at the
  # model's pin by a period less the reference register's early latency,
  # while the model's arc takes each register's own. The difference that
  # follows, from the latency spread of those registers, is the row's term.
  proc latency_term {ends references} {
    set flat ""
    set context ""
    foreach end $ends {
      set clock_path [$end target_clk_path]
      set clock [get_name [$end target_clk]]
      if {$clock_path in {"" NULL} || ![dict exists $references $clock]} {
        error "context_check: no clock latency at [get_full_name [$end pin]]"
      }
      set latency [sta::time_sta_ui [expr {[$clock_path arrival] - [[$end target_clk_edge] time]}]]
      set slack [get_property $end slack]
      set shifted [expr {$slack + $latency - [lindex [dict get $references $clock] 0]}]
      if {$flat eq "" || $slack < $flat} {
        set flat $slack
      }
      if {$context eq "" || $shifted < $context} {
        set context $shifted
      }
    }
    if {$flat eq ""} {
      return -
    }
    format %.2f [expr {$context - $flat}]
  }

  # Rows of a port in the columns above, with the arrival and required time
  # at the port, and the CRPR credit left open. A data input has one row and
  # an output one for its paths from registers. A reset pin has one for its
  # paths into registers and one for those to outputs. References
  # {clock {early late}} give the reset rows' latency terms, in the flat
  # timing only. An unclocked start, such as a reset input, has the start
  # clock NULL, not empty.
  proc figures {port direction kind {references {}}} {
    switch -- $kind,$direction {
      data,input {set classes {all}}
      data,output {set classes {registers}}
      default {set classes {registers outputs}}
    }
    set rows {}
    foreach paths $classes {
      set row [list $port $direction $paths]
      set term 0.00
      foreach side {max min} {
        set chosen {}
        foreach end [ends $port $direction $side] {
          if {$paths eq "all"
              || ($paths eq "registers" && $direction eq "output" && [get_property $end startpoint_clock] ni {"" NULL})
              || ($direction eq "input" && [get_property [$end pin] is_port] == ($paths eq "outputs"))} {
            lappend chosen $end
          }
        }
        if {$kind eq "reset" && $paths eq "registers" && $side eq "max" && [dict size $references]} {
          set term [latency_term $chosen $references]
        }
        lassign [worst $chosen] arrival required slack start
        if {$direction eq "input" && $slack ne "-"} {
          set arrival $start
          set required [format %.2f [expr {$arrival + ($side eq "max" ? $slack : -$slack)}]]
        }
        lappend row $arrival $required $slack -
      }
      lappend rows [linsert $row end $term]
    }
    return $rows
  }
}
