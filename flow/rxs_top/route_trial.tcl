# ============================================================================
# route_trial.tcl : trial global route and spine cross-section
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] floorplan.tcl]

# The route only reads the congestion and is not saved
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_route_trial.rpt

# ---------------------------------------------------------------- cross-section
source [file join [file dirname [info script]] spine_section.tcl]
spine_section $::env(REPORTS_DIR)/3_place_spine_section.rpt
