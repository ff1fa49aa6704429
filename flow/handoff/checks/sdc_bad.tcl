# Faulty copies of hand-off constraints, on which the constraints check must fail

proc move_reference {sdc clock pin out} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set pattern [format {(-clock %s -reference_pin \[get_pins \{)[^\}]+(\}\])} $clock]
  set count [regsub -all $pattern $text "\\1[string map {\\ \\\\ & \\&} $pin]\\2" text]
  if {!$count} {
    puts stderr "sdc_bad: $sdc has no reference pin for $clock"
    exit 1
  }
  file mkdir [file dirname $out]
  set file [open $out w]
  puts -nonewline $file $text
  close $file
  puts "sdc_bad: $out, $count port delays of $clock refer to $pin"
}

set command [lindex $argv 0]
switch -- $command {
  missing {
    lassign [lrange $argv 1 end] sdc clock out
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp -- [format {-clock %s -reference_pin \[get_pins \{([^\}]+)/(\w+)\}\]} $clock] $text -> instance pin]} {
      puts stderr "sdc_bad: $sdc has no reference pin for $clock"
      exit 1
    }
    move_reference $sdc $clock ${instance}_missing/$pin $out
  }
  farthest {
    lassign [lrange $argv 1 end] sdc record clock out
    set file [open $record]
    set pin ""
    foreach line [split [read $file] \n] {
      lassign [split $line \t] kind name register
      if {$kind eq "farthest" && $name eq $clock} { set pin $register }
    }
    close $file
    if {$pin eq ""} {
      puts stderr "sdc_bad: $record names no farthest register of $clock"
      exit 1
    }
    move_reference $sdc $clock $pin $out
  }
  default {
    puts stderr "usage: tclsh sdc_bad.tcl missing SDC CLOCK OUT | farthest SDC RECORD CLOCK OUT"
    exit 1
  }
}
