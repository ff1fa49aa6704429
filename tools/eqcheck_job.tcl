#!/usr/bin/env tclsh
# eqcheck job for a netlist of unst_bpu against the RTL reference
# tclsh tools/eqcheck_job.tcl WORK_DIR NETLIST STAGES_DIR LIBERTY..
#
# WORK_DIR must be a real folder, and WORK_DIR/in must already hold ref.v, ref.v.boxes and
# findings.txt from gatesyn ref. eqcheck refuses paths through links and inputs in its own folder.

lassign $argv work netlist stages
set libraries [lrange $argv 3 end]
if {$work eq "" || $netlist eq "" || $stages eq "" || ![llength $libraries]} {
    puts stderr "usage: tclsh tools/eqcheck_job.tcl WORK_DIR NETLIST STAGES_DIR LIBERTY.."
    exit 2
}
if {[file pathtype $work] ne "absolute" || [file dirname [file normalize $work/in]] ne $work} {
    puts stderr "eqcheck_job: $work is not the absolute path of a real folder"
    exit 2
}
foreach needed {ref.v ref.v.boxes findings.txt} {
    if {![file exists $work/in/$needed]} {
        puts stderr "eqcheck_job: $work/in/$needed is missing"
        exit 1
    }
}

# The reference has no scan_out (gatesyn ref --remove-port), and the netlist copy loses it too:
# the port leaves the header and its declaration becomes a plain wire, so the cells that drive it
# stay connected.
set file [open $netlist r]
set text [read $file]
close $file
set header 0
if {[regexp -indices {\mmodule\s+unst_bpu\s*\(([^;]*)\)\s*;} $text -> range]} {
    set ports [lmap port [split [string range $text {*}$range] ,] {string trim $port}]
    set header [llength [lsearch -all -exact $ports scan_out]]
    set text [string replace $text {*}$range [join [lsearch -all -inline -not -exact $ports scan_out] ", "]]
}
set declaration [regsub {\moutput\s+(\[23:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text]
if {$header != 1 || $declaration != 1} {
    puts stderr "eqcheck_job: $netlist: scan_out not found once in the header and once as an output"
    exit 1
}
set file [open $work/in/net.v w]
puts -nonewline $file $text
close $file

# The stages of the synthesis run guide the search and are not believed.
file delete -force $work/in/stages
file copy $stages $work/in/stages

# An x in the RTL (a default arm, an unset bit) lets the netlist take any value there, as gatesyn
# ref's findings ask.
set golden_x free
set file [open $work/in/findings.txt r]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(x|undriven|full_case|parallel_case)\s} $line]} {
        set golden_x dont_care
    }
}
close $file

set quoted [lmap library $libraries {format '%s' [file normalize $library]}]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'unst_bpu'"
puts $job "verilog_design2_top: 'unst_bpu'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'port_clk', 'tck'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
puts "eqcheck_job: $work/job.yaml (golden_x $golden_x)"
