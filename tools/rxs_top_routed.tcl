# ============================================================================
# rxs_top_routed.tcl : laypnr's timing repair on the routed top
# ============================================================================

# The first routed top missed setup on the fabric ports and the epoch copy
# and hold on the refill response registers, which all met on the global
# route's estimates. repair_routed_timing is laypnr's own command: it
# repairs on extracted wires, routes its changes and undoes rounds that lose.
# RXS_ROUTED_NARROW_MISS asks for rounds of any gain and, at a narrow miss,
# for the late nets shortened and the clocks of late registers moved.
set routed_args {}
if { [info exists ::env(RXS_ROUTED_NARROW_MISS)] && $::env(RXS_ROUTED_NARROW_MISS) } {
  lappend routed_args -all_gains
}
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(RXS_SETUP_MARGIN) -hold_margin $::env(RXS_HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(RXS_SLEW_MARGIN)] {*}$routed_args

# Threshold swap and supply pins, on the repaired top
source [file join [file dirname [info script]] .. flow rxs_top route_post.tcl]

# Drive strength ECO on the late paths, where a product's settings ask for it
if { [info exists ::env(RXS_ECO_SLACK)] && $::env(RXS_ECO_SLACK) ne "" } {
  source [file join [file dirname [info script]] .. flow rxs_top route_eco.tcl]
}
