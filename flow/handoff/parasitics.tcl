# Parasitics of the final layout for the hand-off, one SPEF a corner

set out_dir $::env(HANDOFF_DIR)

# The final DEF on the kit's LEF, since the extraction's database is not the
# layout tool's
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)

# Via resistances
# The technology LEF has none, so the extraction would count every via as a
# short. They are taken from the kit's layer settings, which give V1 to V8 in
# kilohms. V9 has no figure there and is given V8's.
set tech [ord::get_db_tech]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set via_ohms {}
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    dict set via_ohms $via [expr {$kilohms * 1000.0}]
  }
}
close $settings
if {[dict size $via_ohms] != 8} {
  error "parasitics: expected V1 to V8 in the kit's layer settings, found [dict keys $via_ohms]"
}
dict set via_ohms V9 [dict get $via_ohms V8]
dict for {via ohms} $via_ohms {
  [$tech findLayer $via] setResistance $ohms
  puts [format "parasitics: %s %.1f ohm a cut" $via $ohms]
}

# The kit has one set of extraction rules, so every corner gets the same
# extraction. The files are still written apart, so that the top reads each
# corner's own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(CORNERS) {
  write_spef $out_dir/unst_bpu_$corner.spef
}
