# Filler cells, supply connections and the final views

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage leakage

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Fillers of every threshold, as each gap's neighbours need. The taps stay
# where they are.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Every site of every row covered
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set covered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set covered [expr {$covered + double([$master getWidth]) * [$master getHeight]}]
  }
}
set gap [expr {($row_area - $covered) / $dbu / $dbu}]
puts [format "fill: rows %.1f um2, cells %.1f um2, left open %.3f um2" [expr {$row_area / $dbu / $dbu}] [expr {$covered / $dbu / $dbu}] $gap]
if {abs($gap) > 0.001} {
  error "fill: the rows are not exactly covered"
}

report_figures fill

save_stage fill
write_def $results_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results_dir/final.v
