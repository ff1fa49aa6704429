# Top for the context check: unst_bpu with every port passed to a top port of the same name
# tclsh context_wrapper.tcl NETLIST OUT

lassign $argv netlist out

set channel [open $netlist]
set text [read $channel]
close $channel

if {![regexp -indices {\nmodule unst_bpu\s*\(} $text header]} {
  puts "context_check: no module unst_bpu in $netlist"
  exit 1
}
set declarations {}
set names {}
foreach line [lrange [split [string range $text [lindex $header 1] end] \n] 1 end] {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;\s*$} $line -> direction range name]} {
    lappend declarations [join [concat $direction $range $name]]
    lappend names $name
  } elseif {[llength $names] && [string trim $line] ne ""} {
    break
  }
}
if {![llength $names]} {
  puts "context_check: no port declarations for unst_bpu in $netlist"
  exit 1
}

set channel [open $out w]
puts $channel "// Written by flow/handoff/checks/context_wrapper.tcl from $netlist"
puts $channel "module unst_bpu_context ([join $names {, }]);"
foreach declaration $declarations {
  puts $channel "  $declaration;"
}
puts $channel ""
puts $channel "  unst_bpu u_block ("
puts $channel [join [lmap name $names {format "    .%s(%s)" $name $name}] ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel
puts "context_check: [llength $names] ports of unst_bpu in $out"
