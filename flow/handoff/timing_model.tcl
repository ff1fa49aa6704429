# Liberty model of the block in one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set model_file $::env(MODEL_FILE)

# Only this corner's cells are read. With several corners loaded, the model
# of the fast one takes the slow clock-to-output. The fast SIMPLE RVT cells
# come in two releases, and the older one is taken, as in the layout.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
foreach view [lsort [glob $::env(VIEWS_DIR)/*.lib]] {
  read_liberty $view
}

read_db $::env(LAYOUT_DB)
read_spef $::env(HANDOFF_DIR)/unst_bpu_$corner.spef

# The SDC has no driving cells, which write_timing_model would add to every
# arc.
with_output_to_variable messages [list read_sdc $::env(SDC_FILE)]
puts -nonewline $messages
if {[regexp {WARNING|Warning|ERROR|Error} $messages] || ![llength [all_clocks]]} {
  error "timing model: $::env(SDC_FILE) does not read cleanly"
}
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name unst_bpu_${mode}_$corner -cell_name unst_bpu $model_file
puts "timing model: $model_file"
