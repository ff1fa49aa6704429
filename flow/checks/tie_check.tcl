# Tie cell fanout of a saved layout

source [file join [file dirname [info script]] .. setup.tcl]
if {![file readable $::env(TIE_CHECK_DB)]} {
  error "ties: $::env(TIE_CHECK_DB) is missing"
}
read_db $::env(TIE_CHECK_DB)
check_tie_fanout [file tail $::env(TIE_CHECK_DB)]
