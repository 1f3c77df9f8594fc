# ============================================================================
# report_place.tcl : placed slice report with laypnr's path breakdown
# ============================================================================

source $::env(SLICE_FLOW_DIR)/report_place.tcl

# Per register: logic, buffer and wire shares of each path near the limit
report_failing_paths -format tsv -slack_max 60 -max_count 40 \
  -file $::env(REPORTS_DIR)/3_place_failing_paths.tsv
