# Copies of the kit's SEQ libraries whose clock gates pass every clock edge

lassign $argv out_dir
set libraries [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $libraries]} {
  puts stderr "usage: tclsh sdc_liberty.tcl OUT_DIR LIBERTY..."
  exit 1
}
file mkdir $out_dir

foreach library $libraries {
  set file [open $library]
  if {[string match *.gz $library]} { zlib push gunzip $file }
  set lines [split [read $file] \n]
  close $file

  set cell ""
  set pin ""
  set group ""
  set gates 0
  set dropped 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set pin ""
      set group cell
      if {[string match ICG* $cell]} { incr gates }
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
      set group pin
    } else {
      regexp {^\s*(timing|internal_power|leakage_power|pg_pin|statetable|ff|latch)\s*\(} $line -> group
    }
    # The clock gates' CLK to GCLK arc carries the condition (ENA) + (!ENA * SE).
    # With ENA or SE held at 1 by case analysis, OpenSTA then passes no rising
    # edge, and every register behind the gate goes unclocked. Sign-off times
    # with the condition taken out, and so do these copies.
    if {[string match ICG* $cell] && $pin eq "GCLK" && $group eq "timing"
        && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != $gates} {
    puts stderr "sdc_liberty: $library has $gates clock gates but $dropped conditions were taken out"
    exit 1
  }

  set name [regsub {\.gz$} [file tail $library] {}]
  set file [open [file join $out_dir $name] w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "sdc_liberty: [file join $out_dir $name], $dropped clock gate conditions taken out"
}
