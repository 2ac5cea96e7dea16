# Parasitics of the routed block

set_thread_count 4
read_db $::env(HANDOFF_ODB)

# Extract the routed wires
# The kit has one set of extraction rules (model 0), so every corner gets the
# same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)

# Write it once under each corner's name
foreach corner $::env(HANDOFF_CORNERS) {
  set spef $::env(HANDOFF_DIR)/saltpan_vrc_$corner.spef
  write_spef $spef
  puts "Handoff: wrote $spef"
}
