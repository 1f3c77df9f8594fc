# ============================================================================
# report_place.tcl : placed timing of rxs_top at SS
# ============================================================================

foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(TOP_REPORTS)

# ---------------------------------------------------------------- summary
set summary [open $reports/place_timing.rpt w]
puts $summary [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" "failing"]
foreach clock {clk axi_clk fab_clk sns_clk} {
  set worst inf
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
    set worst [expr { min($worst, $slack) }]
  }
  puts $summary [format "%-10s %10.1f %12.1f %10d" $clock $worst $total $failing]
}
close $summary
puts [exec cat $reports/place_timing.rpt]

# ---------------------------------------------------------------- paths
foreach clock {clk axi_clk fab_clk sns_clk} {
  report_checks -path_delay max -group_path_count 5 -path_group $clock \
    -fields {fanout capacitance slew input_pins} -digits 1 > $reports/place_paths_$clock.rpt
}
report_checks -path_delay max -to [get_ports droop_alarm] -format full_clock_expanded \
  -fields {capacitance slew input_pins} -digits 1 > $reports/place_alarm.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
