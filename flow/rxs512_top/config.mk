# ============================================================================
# config.mk : layout settings of the top of 64-queue slices
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../rxs_top/config.mk

# ---------------------------------------------------------------- placement
# Setup repair gave 3,427 long late nets free neighbour tracks, against 481
# in release 1.0, because the fabric, refill address and record hops of the
# taller die ended just inside the repair's 50 ps margin. The spine's M7
# could not hold them: the router stopped with 61,026 violations after three
# rounds (rxs512-top-route-1). Without the spacing the router has the tracks.
export RXS_WIDE_LATE_NETS = 0
