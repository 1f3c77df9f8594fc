# ============================================================================
# config.mk : layout settings of the hardened slice
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW  := $(PROJECT_DIR)/flow/rxs_slice

# ---------------------------------------------------------------- design
export PLATFORM               = asap7
export DESIGN_NAME            = rxs_slice
export DESIGN_NICKNAME        = rxs_slice

export SDC_FILE              ?= $(PROJECT_DIR)/constraints/rxs_slice.sdc

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ---------------------------------------------------------------- libraries
# Timing is read at the slow corner, where the specification sets the clock
export CORNER                 = WC
export ASAP7_USE_VT          ?= RVT LVT

# Repair and reports see both corners. The SRAM has one typical view, so it
# stands in both lists.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, so it stays out of every repair. The platform
# assigns this list with '=', which only 'override' survives.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ---------------------------------------------------------------- floorplan
export PRE_FLOORPLAN_TCL      = $(SLICE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(SLICE_FLOW)/scan_swap.tcl
export SLICE_UTILIZATION      = 0.53
export SLICE_GROWTH           = 0.15
export SLICE_ASPECT_RATIO     = 2.0
export SLICE_CORE_SIZE        = 116.208 232.740

export MACRO_PLACEMENT_TCL    = $(SLICE_FLOW)/macro_place.tcl
export SLICE_HALO_X           = 4.32
export SLICE_HALO_Y           = 1.08
export MACRO_PLACE_HALO       = $(SLICE_HALO_X) $(SLICE_HALO_Y)
export MACRO_ROWS_HALO_X      = $(SLICE_HALO_X)
export MACRO_ROWS_HALO_Y      = $(SLICE_HALO_Y)

export PDN_TCL                = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL           = $(SLICE_FLOW)/pins.tcl

# ---------------------------------------------------------------- routing layers
export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M6

# ---------------------------------------------------------------- placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(SLICE_FLOW)/density_screen.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL  = $(SLICE_FLOW)/density_screen_off.tcl
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 0

# ---------------------------------------------------------------- clock tree
# Timing repair runs in the hook, after the SDC is read again on the built
# tree, because the port delays follow the tree's mean arrival.
export PRE_CTS_TCL            = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(SLICE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC              = $(SDC_FILE)

# In ps. The top times the slice flat with 4 to 6 ps less hold slack, and
# the refill response inputs lost 13 ps of hold from the tree step to the
# routed slice (slice-route-4). The setup margin is the slice's side of
# every port budget's margin.
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 15

# ---------------------------------------------------------------- global route
export PRE_GLOBAL_ROUTE_TCL   = $(SLICE_FLOW)/route_layers.tcl
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# ---------------------------------------------------------------- reports
export SKIP_REPORT_METRICS    = 1

# ---------------------------------------------------------------- hand-off
export SLICE_HANDOFF_DIR     ?= $(WORK_HOME)
