# ============================================================================
# write_views.tcl : slice timing view of one corner
# ============================================================================

# Each corner is written in a session of its own. With several corners
# loaded, every view got the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC is read without port drivers (RXS_NO_PORT_DRIVERS), whose delay
# would otherwise be counted into every arc of the view
if { ![info exists ::env(RXS_NO_PORT_DRIVERS)] } {
  utl::error FLW 980 "RXS_NO_PORT_DRIVERS must be set for the views"
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

file mkdir [file dirname $::env(VIEW_FILE)]
write_timing_model -library_name rxs_slice_$corner $::env(VIEW_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
