# Spare cells of a saved layout against the table of the spares stage

source [file join [file dirname [info script]] .. setup.tcl]
read_def $::env(SPARE_CHECK_DEF)
audit_spares [file tail $::env(SPARE_CHECK_DEF)] 1 $::env(SPARE_TABLE)
