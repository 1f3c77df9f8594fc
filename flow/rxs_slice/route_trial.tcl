# ============================================================================
# route_trial.tcl : trial global route of the placed slice
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The route only reads the congestion and is not saved
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_route_trial.rpt
