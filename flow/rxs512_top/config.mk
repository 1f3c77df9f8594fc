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

# ---------------------------------------------------------------- global route
# The timing repair on the routed top stopped 21.6 ps short at SS on the
# EPOCH read path (800 um from the refill band to the AXI slave), the only
# path that sign-off's timing failed, since no round gained enough to be
# routed. The derivative's repair takes rounds of any gain.
export RXS_ROUTED_NARROW_MISS = 1

# In ps. After that repair sign-off still failed four ends by up to 11.7
# ps (a fabric middle hop and three refill response bits), which the flow
# read with +10.9 ps and more: the long late nets of the derivative keep no
# free neighbour tracks (RXS_WIDE_LATE_NETS), and sign-off times them with
# their switching neighbours. Weak drivers on paths under this slack, with
# an output slew over RXS_ECO_SLEW (ps), get drive 4 on the routed top.
export RXS_ECO_SLACK = 30
export RXS_ECO_SLEW  = 100
