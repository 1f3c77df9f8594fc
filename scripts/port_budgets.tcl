# ============================================================================
# port_budgets.tcl : slice port budgets by pin group, from the SDC
# ============================================================================

# tclsh port_budgets.tcl SDC CSV PRODUCT
#
# The SDC is sourced in function mode with its timing commands stubbed, and
# the table of pin groups that it applies is written out as CSV, headed by
# the product whose constraints it came from.
lassign $argv sdc csv product
if { $sdc eq "" || $csv eq "" || $product eq "" } {
  puts stderr "usage: tclsh port_budgets.tcl SDC CSV PRODUCT"
  exit 2
}

set ::SIGNOFF_MODE func
foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
                 set_load set_input_delay set_output_delay set_false_path set_max_delay set_multicycle_path} {
  proc $command { args } {}
}
foreach command {get_clocks get_ports get_pins get_cells get_lib_cells all_inputs all_outputs all_registers} {
  proc $command { args } { return [lindex $args end] }
}
proc at_mean_arrival { clock } { return [list -clock $clock] }

# The sign-off helper needs a timer, so only its reference is stubbed
rename source tcl_source
proc source { file } {
  if { [file tail $file] eq "sdc.tcl" } {
    return
  }
  uplevel 1 [list tcl_source $file]
}

tcl_source $sdc
if { ![info exists port_groups] || [llength $port_groups] % 4 != 0 || [llength $port_groups] == 0 } {
  puts stderr "port_budgets: no table of pin groups in $sdc"
  exit 1
}

set out [open $csv w]
puts $out "# slice port budgets by pin group, in ps from the slice's mean clock arrival"
puts $out "# written by scripts/port_budgets.tcl from [file tail $sdc]"
puts $out "# product $product"
puts $out "group,direction,budget_ps,period_ps,ports"
foreach {group direction budget ports} $port_groups {
  if { $direction ni {input output} || ![string is double -strict $budget] } {
    puts stderr "port_budgets: bad row $group $direction $budget"
    exit 1
  }
  puts $out "$group,$direction,$budget,$period,[join $ports { }]"
}
close $out
