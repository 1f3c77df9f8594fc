# ============================================================================
# report_route.tcl : routed top timing at both corners, DRC and area
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set reports $::env(REPORTS_DIR)

# ---------------------------------------------------------------- slack by group
# Worst and total negative slack of each path group at one corner. Groups
# that the SDC's exceptions make (path delay, asynchronous) are kept apart
# from the clocks'.
proc slack_table { mode delay file } {
  set channel [open $file w]
  puts $channel [format "%-6s %-6s %-12s %10s %12s %8s" mode corner group "WNS (ps)" "TNS (ps)" failing]
  foreach corner $::env(CORNERS) {
    foreach group {clk axi_clk fab_clk sns_clk {path delay} asynchronous} {
      set worst ""
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -path_group [list $group] \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if { $worst eq "" } {
          set worst $slack
        }
        if { $slack < 0 } {
          set total [expr { $total + $slack }]
          incr failing
        }
      }
      if { $worst ne "" } {
        puts $channel [format "%-6s %-6s %-12s %10.1f %12.1f %8d" $mode $corner [string map {" " _} $group] \
          $worst $total $failing]
      }
    }
  }
  close $channel
  puts [exec cat $file]
}

# ---------------------------------------------------------------- constraints
# One mode a session, since a second read_sdc keeps the first one's case
# analysis. The function and shift modes are the ones that sign-off judges.
set mode $::env(RXS_REPORT_MODE)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(RXS_TOP_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
# The extracted SPEF is read once for each corner. Read once for all, the
# fast corner's hold came out a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ---------------------------------------------------------------- timing
slack_table $mode max $reports/6_${mode}_setup.rpt
slack_table $mode min $reports/6_${mode}_hold.rpt
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -digits 1 \
    -fields {fanout cap slew} > $reports/6_${mode}_${corner}_setup_paths.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 \
    > $reports/6_${mode}_${corner}_hold_paths.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 400 -format end -digits 1 \
    -slack_max 0 > $reports/6_${mode}_${corner}_setup_ends.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 400 -format end -digits 1 \
    -slack_max 0 > $reports/6_${mode}_${corner}_hold_ends.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_${mode}_electrical.rpt
report_clock_skew -digits 1 > $reports/6_${mode}_clock_skew.rpt
report_clock_latency -digits 1 > $reports/6_${mode}_clock_latency.rpt
report_checks -path_delay max -to [get_ports droop_alarm] -digits 1 -fields {cap slew} \
  > $reports/6_${mode}_alarm.rpt

# ---------------------------------------------------------------- router DRC
set violations 0
set drc_file $reports/5_route_drc.rpt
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
