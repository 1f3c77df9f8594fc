# ============================================================================
# config.mk : layout settings of the top of 64-queue slices
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../rxs_top/config.mk
