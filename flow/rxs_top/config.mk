# ============================================================================
# config.mk : rxs_top layout settings
# ============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
BUILD_ROOT   ?= $(PROJECT_ROOT)/build

export DESIGN_NAME     = rxs_top
export DESIGN_NICKNAME = rxs_top
export PLATFORM        = asap7

# ---------------------------------------------------------------- inputs
RXS_TOP_NETLIST ?= $(BUILD_ROOT)/synth/rxs_top/synth.v
RXS_TOP_SDC     ?= $(PROJECT_ROOT)/constraints/rxs_top.sdc
RXS_SLICE_LEF   ?= $(BUILD_ROOT)/flow/rxs_slice/rxs_slice.lef
RXS_SLICE_VIEWS ?= $(BUILD_ROOT)/flow/rxs_slice/views
RXS_SENSOR_LEF  ?= $(PROJECT_ROOT)/views/supply_sensor.lef
RXS_SENSOR_LIB  ?= $(PROJECT_ROOT)/views/supply_sensor_ss.lib

export SYNTH_NETLIST_FILES = $(RXS_TOP_NETLIST)
export SDC_FILE            = $(RXS_TOP_SDC)
export ADDITIONAL_LEFS     = $(RXS_SLICE_LEF) $(RXS_SENSOR_LEF)
export ADDITIONAL_LIBS     = $(RXS_SENSOR_LIB) $(RXS_SLICE_VIEWS)/rxs_slice_budget_slow.lib
export RXS_SLICE_VIEWS

# The hooks after placement read the SDC again, when SDC_FILE is unset
export RXS_TOP_SDC

# ---------------------------------------------------------------- libraries
# Timing is read at SS, the corner of the specification's clock. Repair
# and reports see the fast corner too, with the macros' own views in both.
# At SS the slices are timed to their port budgets (the plan, section
# 5.6), so that the top keeps its share of each spine hop within them;
# sign-off times them by their own views.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RXS_SENSOR_LIB) $(RXS_SLICE_VIEWS)/rxs_slice_budget_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PROJECT_ROOT)/views/supply_sensor_ff.lib \
                        $(RXS_SLICE_VIEWS)/rxs_slice_fast.lib

# The drop analysis reads the typical corner, as sign-off does
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PROJECT_ROOT)/views/supply_sensor_tt.lib \
                           $(RXS_SLICE_VIEWS)/rxs_slice_typical.lib

# DFFHQx4 has no scan twin, so it stays out of every repair. The platform
# assigns this list with '=', which only 'override' survives.
# RXS_TOP_DONT_USE adds to it, for a layout without SLVT repair cells.
RXS_TOP_DONT_USE ?=
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* $(RXS_TOP_DONT_USE)

# ---------------------------------------------------------------- floorplan
# All sizes in um. The slice outline is read from its abstract, so the die
# follows the slice without edits here.
SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(RXS_SLICE_LEF) 2>/dev/null)
export RXS_SLICE_WIDTH  = $(word 1,$(SLICE_SIZE))
export RXS_SLICE_HEIGHT = $(word 2,$(SLICE_SIZE))

# Side channel between a slice column and the die edge, and the channel
# between slice rows. Both stay free of rows because the row halo is 5. The
# side channel is 112 sites, so the core edge needs no snapping.
export RXS_EDGE_CHANNEL  = 6.048
export RXS_SLICE_CHANNEL = 6

# Spine between the two columns, set by the cross-section at the sensor.
# M7 carries the 576-bit fabric bus: 576 wires at half use of 0.064 um
# tracks, less 10% for the M7 straps, need 82 um. Beside the sensor and its
# halo (30 um) the other 953 wires use M5 and M3 (0.048 and 0.036 um) at half
# use, 39 um. 90 um leaves about 10% over the M7 figure.
export RXS_SPINE_WIDTH = 90

# Strips under and over the slices for the top's own logic. The record
# queue with its read multiplexer is 2,300 um2 of cells, about 2,650 um2 with
# 15% for tree and repair. Its multiplexer is dense in wires: packed at 55%
# into 125 x 38 um, the trial route overflowed there, so it is given a third
# of its area in cells, 8,000 um2, as a block 170 um wide (the spine and 80
# um beside it) and 48 um tall. The 5 um row halo under the slices and the
# core margin make the bottom strip 54 um. The pause register, AXI slave and
# bridge fit beside it. The top strip holds the refill ports and registers,
# 290 um2, which 10 um of rows over the full width covers at 55% density,
# 16 um with the halo.
export RXS_BOTTOM_STRIP = 54
export RXS_TOP_STRIP    = 16

# Rows stay 0.54 um (two rows) inside the die at top and bottom
export RXS_CORE_MARGIN_Y = 0.54

# Die rounded up to the site (0.054 um) and row (0.27 um) grid
RXS_DIE := $(shell awk -v w=$(RXS_SLICE_WIDTH) -v h=$(RXS_SLICE_HEIGHT) \
  -v ce=$(RXS_EDGE_CHANNEL) -v cv=$(RXS_SLICE_CHANNEL) -v s=$(RXS_SPINE_WIDTH) \
  -v b=$(RXS_BOTTOM_STRIP) -v t=$(RXS_TOP_STRIP) -v m=$(RXS_CORE_MARGIN_Y) \
  'BEGIN { dw = 2*ce + 2*w + s; dh = b + 4*h + 3*cv + t; \
           dw = int(dw/0.054 + 0.999)*0.054; dh = int(dh/0.27 + 0.999)*0.27; \
           printf "%.3f %.3f %.3f %.3f", dw, dh, dw - ce, dh - m }')
export DIE_AREA  = 0 0 $(word 1,$(RXS_DIE)) $(word 2,$(RXS_DIE))
export CORE_AREA = $(RXS_EDGE_CHANNEL) $(RXS_CORE_MARGIN_Y) $(word 3,$(RXS_DIE)) $(word 4,$(RXS_DIE))

# Sensor keep-out free of cells, and the margin that rows and cells keep
# from every macro
export RXS_SENSOR_HALO   = 5
export RXS_ROW_HALO      = 5
export MACRO_PLACE_HALO  = $(RXS_ROW_HALO) $(RXS_ROW_HALO)
export MACRO_ROWS_HALO_X = $(RXS_ROW_HALO)
export MACRO_ROWS_HALO_Y = $(RXS_ROW_HALO)

# Pins go in with the floorplan, so the flow's own pin placement is skipped
export FOOTPRINT_TCL        = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/blockages.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl

# ---------------------------------------------------------------- routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------- placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(TOP_FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW_DIR)/place_release.tcl
export POST_DETAIL_PLACE_TCL         = $(TOP_FLOW_DIR)/place_repair.tcl

# The top's cells fill the strips and a few spots of the spine, so the
# density is that of the strips and not of the whole core.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# A slice output whose net reaches further than this from its pin, in um,
# gets a buffer at the pin (flow/rxs_top/place_repair.tcl)
export RXS_SLICE_OUTPUT_REACH ?= 20

# Sites kept free on each side of the cells at the input ports when the
# placement is legalized after its repair (flow/rxs_top/place_repair.tcl)
export RXS_INPUT_PADDING ?= 4

# Long late nets get free neighbour tracks from setup repair (1) or not
# (0). The spine's M7 cannot hold them where there are thousands. The
# derivative's first top gave 3,427 such nets and its router stopped with
# 61,026 violations after three rounds (rxs512-top-route-1). Release 1.0
# gave none on top-route-16, but 2,206 once its slices had their SRAM
# clocks chosen for skew, and its router rested with 55,895 violations
# (top-route-24). Without the spacing the router has the tracks.
export RXS_WIDE_LATE_NETS    ?= 0

# ---------------------------------------------------------------- clock tree
# The clk trunk is placed by hand before the tree is built, and the tree
# builder makes only the register trees below it. Timing repair runs after
# the tree, once the SDC is read again on it.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Trunk buffers and the longest wire between two of them, in um. At the
# least width that the route gives, 150 um of M5 or M7 costs about what a
# buffer does.
export RXS_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export RXS_TRUNK_STEP = 150

# Slice latency from its clk pin to its registers at SS, in ps. Left empty,
# it is read from the slice's slow view (max_clock_tree_path).
export RXS_SLICE_INSERTION ?=

# In ps. Hold is repaired at both corners and binds at the fast one.
# Sign-off's timing read about 50 ps more than the flow's on the worst
# paths at SS (the alarm 298 ps against 255), so setup repair aims that far
# past the target. The repair after routing reads both margins under names
# of their own, since the flow clears them in that step.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 50
export RXS_HOLD_MARGIN    = $(HOLD_SLACK_MARGIN)
export RXS_SETUP_MARGIN   = $(SETUP_SLACK_MARGIN)

# ---------------------------------------------------------------- global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_layers.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# In percent of each limit. Sign-off's extraction read slews of up to 350
# ps where the flow read them under the 320 ps limit, and 331 ps on the
# fabric_in wires with 15% kept in hand (top-route-6), so repairs keep 25%.
# The repair after routing reads it under its own name.
export SLEW_MARGIN     = 25
export RXS_SLEW_MARGIN = $(SLEW_MARGIN)

# The timing repair on the routed top stopped 21.6 ps short at SS on the
# EPOCH read path (800 um from the refill band to the AXI slave) in the
# derivative, since no round gained enough to be routed. The repair takes
# rounds of any gain.
export RXS_ROUTED_NARROW_MISS = 1

# In ps. After that repair sign-off still failed ends by up to 13 ps on
# the fabric middle hop and refill response bits, which the flow read with
# +10.9 ps and more (rxs512-top-route-9, top-route-25): the long late nets
# keep no free neighbour tracks, and sign-off times them with their
# switching neighbours. Weak drivers on paths under this slack, with an
# output slew over RXS_ECO_SLEW (ps), get drive 4 on the routed top.
export RXS_ECO_SLACK = 30
export RXS_ECO_SLEW  = 100

# The refill response registers stand up to 226 um below their ports and
# are clocked about 90 ps after the ports' reference, which leaves their
# inputs a narrow window. Sign-off times the 256 parallel address wires with
# their switching neighbours, and moved both sides of the window against
# the routed top's own extraction: hold by 12 ps (-0.9 ps at FF,
# rxs512-top-route-21) and, with hold buffers to 25 ps, setup by up to
# 11.3 ps (rxs512-top-route-22, and -2.4 ps in top-route-29). The address
# runs at twice the spacing from the ports to the registers, and ends under
# RXS_ECO_HOLD_MARGIN (ps) on the routed top get hold buffers in the same
# ECO.
export RXS_SPACED_INPUTS   = refill_rsp_addr*
export RXS_ECO_HOLD_MARGIN = 10

# In ps. Ends under this setup slack on the routed top get their cells
# sized in the same ECO (flow/rxs_top/route_eco.tcl).
export RXS_ECO_SETUP_MARGIN ?= 20

# ---------------------------------------------------------------- finish
# The GDS takes in the slices' and the sensor's own layouts
export ADDITIONAL_GDS = $(dir $(RXS_SLICE_LEF))final/rxs_slice.gds $(BUILD_ROOT)/views/supply_sensor.gds

# The drop is analysed on the real bumps by the report after routing, and
# not by the final step's own model of them
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# ---------------------------------------------------------------- reports
export SKIP_REPORT_METRICS = 1
