# ============================================================================
# write_final.tcl : routed DEF and LEF abstract for hand-off
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb
file mkdir $::env(SLICE_FINAL_DIR)
write_def $::env(SLICE_FINAL_DIR)/rxs_slice.def
write_abstract_lef -bloat_occupied_layers $::env(SLICE_HANDOFF_DIR)/rxs_slice.lef
