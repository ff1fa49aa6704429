# Power grid from the cell rails to the M8 and M9 mesh

source [file join [file dirname [info script]] setup.tcl]
read_stage m7_bands

set block [ord::get_db_block]
set dbu [$block getDefUnits]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, sparse M5 and M6 straps, mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# On M7 the grid has one narrow pair of straps in the middle of each gap
# between the kept bands, which carries the vias from M6 up to M8. The bands
# are read back from the database, so that both scripts agree on where they
# are.
set m7 [[[ord::get_db] getTech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] < 2} {
  error "pdn: the M7 bands are missing"
}
set band_pitch [expr {double([lindex $bands 1 0] - [lindex $bands 0 0]) / $dbu}]
set first_gap [expr {([lindex $bands 0 1] + [lindex $bands 1 0]) / 2.0 / $dbu}]
set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m7_width 0.544
set m7_spacing 0.416
set m7_offset [expr {$first_gap - $core_lx - $m7_width - $m7_spacing / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $band_pitch -offset $m7_offset -number_of_straps [expr {[llength $bands] - 1}]

# Long M8 and M9 edges need 1 um of spacing in the kit's rules, so the mesh is
# made of wide straps rather than many narrow ones. Most of the static drop is
# taken in this mesh, between the bumps and the macro row, so M8 is at its
# widest (2 um), and M9 straps are 3 um on an 8 um pitch, which still puts two
# straps of each net under every 16 um bump pad.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 3.0 -spacing 1.0 -pitch 8.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays on V6 and V8 break the kit's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids over the M4 supply pins of every macro
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_64x256} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
