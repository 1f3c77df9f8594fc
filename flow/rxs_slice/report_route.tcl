# ============================================================================
# report_route.tcl : routed slice timing at both corners, DRC and area
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set reports $::env(REPORTS_DIR)

# ---------------------------------------------------------------- parasitics
# The extracted SPEF is read once for each corner. Read once for all, the
# fast corner's hold came out a few ps off.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ---------------------------------------------------------------- timing
proc report_mode { mode } {
  set reports $::env(REPORTS_DIR)
  foreach corner $::env(CORNERS) {
    puts "mode $mode corner $corner:"
    report_checks -path_delay max -corner $corner -format end -endpoint_count 1 -group_path_count 1 -digits 1
    report_checks -path_delay min -corner $corner -format end -endpoint_count 1 -group_path_count 1 -digits 1
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 \
      -fields {fanout cap slew} > $reports/6_${mode}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
      > $reports/6_${mode}_${corner}_hold.rpt
  }
  puts "mode $mode, all corners:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# The flow mode leaves scan_en free, the function mode holds it at 0
report_mode flow
set ::SIGNOFF_MODE func
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
report_mode func

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1

# ---------------------------------------------------------------- router DRC
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
set violations 0
if { [file exists $drc_file] } {
  set channel [open $drc_file]
  foreach line [split [read $channel] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr violations
    }
  }
  close $channel
}
utl::info FLW 970 "router DRC violations: $violations"

# ---------------------------------------------------------------- area
report_design_area
