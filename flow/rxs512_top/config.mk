# ============================================================================
# config.mk : layout settings of the top of 64-queue slices
# ============================================================================

# Release 1.0's settings, and the derivative's own below
include $(dir $(lastword $(MAKEFILE_LIST)))../rxs_top/config.mk

# ---------------------------------------------------------------- global route
# The refill response registers stand 226 um below their ports and are
# clocked about 90 ps after the ports' reference. With hold buffers to 25
# ps on the routed top's extraction, sign-off failed setup on 28 of their
# inputs by up to 11.3 ps, and without them hold by 0.9 ps
# (rxs512-top-route-22 and -21): sign-off times the 256 address wires with
# their switching neighbours. The address runs at twice the spacing, and
# only ends under the routed repair's own margin get hold buffers.
export RXS_SPACED_INPUTS   = refill_rsp_addr*
export RXS_ECO_HOLD_MARGIN = 10
