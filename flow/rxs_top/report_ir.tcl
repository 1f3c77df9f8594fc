# ============================================================================
# report_ir.tcl : static drop of the four supply nets on the bumps
# ============================================================================

# The drop is read at the typical corner with the SDC's clocks and the
# default activity. Every bump of the power grid step feeds the net at its
# pad.
define_corners typical
foreach library $::env(TYPICAL_LIB_FILES) {
  read_liberty -corner typical $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(RXS_TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------- straps above M7
# The platform gives M8 and M9 no resistance, which stops the analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1

# ---------------------------------------------------------------- macro power
# The sensor's power comes from the specification. The slices' views carry
# none, and a power given to a slice here was drawn from an M1 node at its
# centre, through the rails of the nearest rows in the spine. The slices'
# own drop is left to sign-off, which feeds them at their M6 pins.
set_pdnsim_inst_power -inst u_sensor -power 0.0015

# ---------------------------------------------------------------- sources
set volts {VDD 0.7 VSS 0.0 VDDA 0.7 VSSA 0.0}
set sources {}
set channel [open $::env(REPORTS_DIR)/bumps.txt]
gets $channel
while { [gets $channel line] >= 0 } {
  lassign $line net x y pad
  dict lappend sources $net [format "%.3f, %.3f, %d, %.2f" $x $y $pad [dict get $volts $net]]
}
close $channel

set report [open $::env(REPORTS_DIR)/6_ir.rpt w]
puts $report [format "%-5s %6s %10s %10s" net bumps "drop (mV)" "drop (%)"]
foreach net {VDD VSS VDDA VSSA} {
  set file $::env(REPORTS_DIR)/6_ir_$net.vsrc
  set out [open $file w]
  puts $out [join [dict get $sources $net] "\n"]
  close $out
  set_pdnsim_net_voltage -net $net -voltage [dict get $volts $net]
  analyze_power_grid -net $net -vsrc $file -error_file $::env(REPORTS_DIR)/6_ir_$net.err \
    -voltage_file $::env(REPORTS_DIR)/6_ir_$net.csv
  set worst 0.0
  set csv [open $::env(REPORTS_DIR)/6_ir_$net.csv]
  gets $csv
  while { [gets $csv line] >= 0 } {
    set voltage [lindex [split $line ,] end]
    set worst [expr { max($worst, abs($voltage - [dict get $volts $net])) }]
  }
  close $csv
  puts $report [format "%-5s %6d %10.2f %10.2f" $net [llength [dict get $sources $net]] \
    [expr { $worst * 1000.0 }] [expr { 100.0 * $worst / 0.7 }]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_ir.rpt]
