# ============================================================================
# handoff_liberty.tcl : timing model of a routed level at one corner
# ============================================================================

set corner $::env(HANDOFF_CORNER)
set lib_out $::env(HANDOFF_LIB_OUT)
set work $::env(HANDOFF_WORK)
foreach file [concat $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $::env(HANDOFF_LIBERTY)] {
  if { ![file exists $file] } {
    utl::error FLW 967 "handoff_liberty: missing $file"
  }
}

# ---------------------------------------------------------------- design
# One corner a session: with several loaded, the fast model took the slow
# clock to output
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]
read_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------- constraints
# The layout mode, which leaves scan_en and test_mode free, so the model
# holds the arcs of both the function and the shift mode. Port drivers are
# taken out, since the model would count the clock driver into every arc.
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
set kept {}
set dropped 0
foreach line [split $text \n] {
  if { [regexp {^\s*set_driving_cell\s} $line] } {
    incr dropped
    continue
  }
  lappend kept $line
}
if { $dropped == 0 } {
  utl::error FLW 968 "handoff_liberty: no set_driving_cell line in $::env(HANDOFF_SDC), so its drivers are not known"
}

file mkdir $work
set model_sdc $work/${design}_model.sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel

set ::env(RXS_NO_PORT_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- model
write_timing_model -library_name [file rootname [file tail $lib_out]] $lib_out.raw

# The estimate note goes into the header and the library's comment
set estimate [string trim $::env(HANDOFF_ESTIMATE)]
set channel [open $lib_out.raw]
set text [read $channel]
close $channel
file delete $lib_out.raw

set header "/* [file tail $lib_out] : timing model of $design at [string toupper $corner],\
  scan_en and test_mode free */\n"
if { $estimate ne "" } {
  append header "/* Estimate. $estimate */\n"
  if { [regsub {comment : "";} $text "comment : \"Estimate. $estimate\";" text] != 1 } {
    utl::error FLW 969 "handoff_liberty: no empty library comment in the model"
  }
}
set channel [open $lib_out w]
puts -nonewline $channel $header$text
close $channel

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::info FLW 970 "handoff_liberty: $design [string toupper $corner] written to $lib_out"
