# Pin order by edge. North and south run from west to east, east and west from
# south to north. A range name[a:b] places bit a first.

set pin_order(north) {
  fetch_req_valid
  fetch_req_ready
  fetch_req_addr[0:47]
  fetch_rsp_valid
  fetch_rsp_taken[0:1]
  fetch_rsp_ckpt[0:5]
  fetch_rsp_meta[0:191]
}

set pin_order(east) {
  upd_ready
  upd_valid
  upd_redirect
  upd_ckpt[0:5]
  upd_br_valid[0:1]
  upd_taken[0:1]
  upd_addr[0:47]
  upd_meta[0:191]
}

set pin_order(west) {
  scan_in[0:23]
  scan_out[0:23]
  scan_en
  test_mode
  port_clk
  port_rst_n
  rp_req
  rp_we
  rp_ack
  rp_addr[0:7]
  rp_wdata[0:31]
  rp_rdata[0:31]
  tck
  trst_n
  tap_tms
  tap_tdi
  tap_tdo
}

set pin_order(south) {
  core_rst_n
  core_clk
}

proc expand_pin_order {entries} {
  set names {}
  foreach entry $entries {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $entry
    }
  }
  return $names
}
