# ============================================================================
# config.mk : layout settings of the 64-queue slice
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../rxs_slice/config.mk

# ---------------------------------------------------------------- floorplan
# From the first synthesis of 64 queues a slice: 4,625 um2 of cells with
# their scan twins, 15% growth and 9,337 um2 of SRAMs at 53% give 27,652
# um2, a 2:1 core of 117.6 x 235.2 um, rounded up to the 0.432 x 0.54 um
# grid (52.7% planned)
export SLICE_CORE_SIZE        = 117.936 235.980
