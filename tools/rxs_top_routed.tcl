# ============================================================================
# rxs_top_routed.tcl : laypnr's timing repair on the routed top
# ============================================================================

# The first routed top missed setup on the fabric ports and the epoch copy
# and hold on the refill response registers, which all met on the global
# route's estimates. repair_routed_timing is laypnr's own command: it
# repairs on extracted wires, routes its changes and undoes rounds that lose.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(RXS_SETUP_MARGIN) -hold_margin $::env(RXS_HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(RXS_SLEW_MARGIN)]

# Threshold swap and supply pins, on the repaired top
source [file join [file dirname [info script]] .. flow rxs_top route_post.tcl]
