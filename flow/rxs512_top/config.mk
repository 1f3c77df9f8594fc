# ============================================================================
# config.mk : layout settings of the top of 64-queue slices
# ============================================================================

# Release 1.0's settings, and the derivative's own below
include $(dir $(lastword $(MAKEFILE_LIST)))../rxs_top/config.mk

# ---------------------------------------------------------------- placement
# The derivative's signed-off layout (release 1.1) was made without the
# slice output buffers, the input spacing and the setup sizing of the
# routed top, and its build repeats that layout.
export RXS_SLICE_OUTPUT_REACH = 0
export RXS_INPUT_PADDING      = 0
export RXS_ECO_SETUP_MARGIN   = 0
