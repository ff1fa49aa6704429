# Parasitics of the final layout for the hand-off, one SPEF a corner

set out_dir $::env(HANDOFF_DIR)
read_db $::env(LAYOUT_DB)

# The kit has one set of extraction rules, so every corner gets the same
# extraction. The files are still written apart, so that the top reads each
# corner's own name.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(CORNERS) {
  write_spef $out_dir/unst_bpu_$corner.spef
}
