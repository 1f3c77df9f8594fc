# ============================================================================
# report_place.tcl : placed slice timing, scan enable tree, area
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# ---------------------------------------------------------------- timing
# The flow reads the SDC with scan_en free, which times the enable tree
# against the functional clock. The function mode holds it at 0, so timing is
# reported both ways.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "function mode:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/3_place_worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------- scan enable tree
# Levels of buffers and inverters below the scan_en port, and the largest fanout
set queue [list [[$block findBTerm scan_en] getNet]]
set largest 0
set levels 0
while { [llength $queue] > 0 } {
  set next {}
  foreach net $queue {
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend next [$out getNet]
          }
        }
      }
    }
    set largest [expr { max($largest, $loads) }]
  }
  if { [llength $next] > 0 } {
    incr levels
  }
  set queue $next
}
utl::info FLW 950 "scan_en tree: $levels buffer levels, largest fanout $largest"

# ---------------------------------------------------------------- area
report_design_area
set cells 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]] } {
    incr cells
  }
}
utl::info FLW 951 "placed cells without taps and macros: $cells"
