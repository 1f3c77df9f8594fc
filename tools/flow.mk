# ============================================================================
# flow.mk : slice layout through the stock flow on laypnr
# ============================================================================

SLICE_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR   ?= $(abspath $(dir $(SLICE_MAKEFILE))/..)
FLOW_HOME     ?= /opt/orfs/flow
LAYOUT_EXE    ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 4

empty :=
space := $(empty) $(empty)
comma := ,

# ---------------------------------------------------------------- slice inputs
SLICE_NETLIST ?= $(PROJECT_DIR)/$(BUILD)/synth/rxs_slice/synth.v
SLICE_SDC     ?= $(PROJECT_DIR)/constraints/rxs_slice.sdc
SLICE_WORK    ?= $(PROJECT_DIR)/$(BUILD)/flow/rxs_slice

# Release 1.0's settings, and the derivative's own on top of them. The
# stage stamps read the sections of both.
SLICE_BASE_CONFIG := $(PROJECT_DIR)/flow/rxs_slice/config.mk
SLICE_CONFIG  := $(PROJECT_DIR)/flow/$(SLICE_NAME)/config.mk
SLICE_CONFIGS := $(SLICE_BASE_CONFIG)$(if $(filter-out $(SLICE_BASE_CONFIG),$(SLICE_CONFIG)),$(comma)$(SLICE_CONFIG))
SLICE_CONFIG_LIST := $(subst $(comma),$(space),$(SLICE_CONFIGS))
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/rxs_slice/base
SLICE_LOGS    := $(SLICE_WORK)/logs/asap7/rxs_slice/base

SLICE_FLOW_FILES := $(PROJECT_DIR)/flow/rxs_slice

# Layout pictures stay in the build folder, and 'make images' copies them
# into the documents
IMAGES_DIR    := $(PROJECT_DIR)/$(BUILD)/images
COMMON_FLOW_FILES := $(PROJECT_DIR)/flow/common

# The stock flow redoes synthesis on every call unless its netlist is held
# old with -o, so the netlist is copied in only when its content changes.
slice_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(1) \
  SYNTH_NETLIST_FILES=$(SLICE_RESULTS)/1_2_yosys.v SDC_FILE=$(SLICE_SDC) \
  CTS_ARGS="$(SLICE_CTS_ARGS)" \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc
SLICE_MAKE = $(call slice_make,$(LAYOUT_THREADS))

# The router scales to eight threads, the most that a slice run may take
SLICE_ROUTE_THREADS ?= 8

# The tree builder spends skew on timing unless it is bounded. Registers on
# port paths must stay within 30 ps of the mean arrival.
SLICE_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 25

.PHONY: images slice-inputs floorplan-slice place-slice route-trial-slice report-place-slice ci-place-slice check-floorplan-slice image-slice \
  cts-slice grt-slice route-slice final-slice report-route-slice views-slice image-routed-slice

# ---------------------------------------------------------------- stamps
slice-inputs:
	@test -f $(SLICE_NETLIST) || { echo "missing netlist $(SLICE_NETLIST)"; exit 1; }
	@test -f $(SLICE_SDC) || { echo "missing constraints $(SLICE_SDC)"; exit 1; }
	@mkdir -p $(SLICE_RESULTS) $(SLICE_LOGS)
	@cmp -s $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v || cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	@cmp -s $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc || cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	@$(COMMON_FLOW_FILES)/stage_stamps.sh $(SLICE_RESULTS) $(SLICE_CONFIGS) \
	  "1_synth:design|libraries:$(SLICE_RESULTS)/1_2_yosys.v,$(SLICE_RESULTS)/1_2_yosys.sdc" \
	  "2_1_floorplan:floorplan|routing layers|hand-off:$(SLICE_FLOW_FILES)/floorplan.tcl,$(SLICE_FLOW_FILES)/scan_swap.tcl,$(COMMON_FLOW_FILES)/scan.tcl" \
	  "2_2_floorplan_macro::$(SLICE_FLOW_FILES)/macro_place.tcl" \
	  "2_3_floorplan_tapcell::" \
	  "2_4_floorplan_pdn::$(SLICE_FLOW_FILES)/pdn.tcl,$(SLICE_FLOW_FILES)/pins.tcl" \
	  "3_1_place_gp_skip_io:placement:$(SLICE_FLOW_FILES)/scan_stitch.tcl,$(SLICE_FLOW_FILES)/density_screen.tcl,$(SLICE_FLOW_FILES)/place_regions.tcl" \
	  "3_2_place_iop::" \
	  "3_3_place_gp::$(SLICE_FLOW_FILES)/density_screen_off.tcl" \
	  "3_4_place_resized::" \
	  "3_5_place_dp::" \
	  "4_1_cts:clock tree:$(SLICE_FLOW_FILES)/cts_pre.tcl,$(SLICE_FLOW_FILES)/cts_post.tcl" \
	  "5_1_grt:global route:$(SLICE_FLOW_FILES)/route_layers.tcl" \
	  "5_2_route::" \
	  "5_3_fillcell::" \
	  "6_1_fill::"

# ---------------------------------------------------------------- stages
floorplan-slice: slice-inputs
	$(SLICE_MAKE) floorplan

place-slice: slice-inputs
	$(SLICE_MAKE) place
	$(MAKE) --no-print-directory report-place-slice check-floorplan-slice image-slice

cts-slice: slice-inputs
	$(SLICE_MAKE) cts

grt-slice: slice-inputs
	$(SLICE_MAKE) grt

route-slice: slice-inputs
	$(SLICE_MAKE) cts grt
	$(call slice_make,$(SLICE_ROUTE_THREADS)) route
	$(SLICE_MAKE) finish
	$(MAKE) --no-print-directory final-slice report-route-slice image-routed-slice

# ---------------------------------------------------------------- hand-off
SLICE_FINAL := $(SLICE_WORK)/final
SLICE_VIEWS := $(SLICE_WORK)/views

# The top's layout reads these files, and its stages follow their dates,
# so a file written again with the same content keeps its old date
KEEP_DATES = $(COMMON_FLOW_FILES)/keep_dates.sh

# The DEF is written by the layout tool from its own database, and the GDS
# gets its pin shapes on drawn metal too
final-slice:
	@mkdir -p $(SLICE_FINAL)
	@$(KEEP_DATES) save $(SLICE_FINAL)/dates.txt $(SLICE_WORK)/rxs_slice.lef $(SLICE_FINAL)/rxs_slice.def \
	  $(SLICE_FINAL)/rxs_slice.gds $(SLICE_FINAL)/rxs_slice.v $(SLICE_FINAL)/rxs_slice.spef $(SLICE_FINAL)/rxs_slice.sdc
	$(SLICE_MAKE) run RUN_SCRIPT=$(SLICE_FLOW_FILES)/write_final.tcl RUN_LOG_NAME_STEM=6_write_final \
	  SLICE_FINAL_DIR=$(SLICE_FINAL)
	klayout -zz -rd in_gds=$(SLICE_RESULTS)/6_final.gds -rd out_gds=$(SLICE_FINAL)/rxs_slice.gds \
	  -r $(SLICE_FLOW_FILES)/gds_pins.py
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_FINAL)/rxs_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_FINAL)/rxs_slice.spef
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_FINAL)/rxs_slice.sdc
	@$(KEEP_DATES) restore $(SLICE_FINAL)/dates.txt

# One session for each corner, then the slow view timed to the port
# budgets, which the top's layout uses
views-slice:
	@mkdir -p $(SLICE_VIEWS)
	@$(KEEP_DATES) save $(SLICE_VIEWS)/dates.txt $(foreach corner,slow typical fast, \
	  $(SLICE_VIEWS)/rxs_slice_$(corner).lib $(SLICE_VIEWS)/rxs_slice_$(corner).clock) \
	  $(SLICE_VIEWS)/rxs_slice_budget_slow.lib
	for corner in slow typical fast; do \
	  $(SLICE_MAKE) run RUN_SCRIPT=$(SLICE_FLOW_FILES)/write_views.tcl RUN_LOG_NAME_STEM=6_view_$$corner \
	    VIEW_CORNER=$$corner VIEW_FILE=$(SLICE_VIEWS)/rxs_slice_$$corner.lib RXS_NO_PORT_DRIVERS=1 || exit 1; \
	done
	$(MAKE) --no-print-directory port-budgets
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/slice_budget_view.py --view $(SLICE_VIEWS)/rxs_slice_slow.lib \
	  --budgets $(SLICE_BUDGETS) --clock $(SLICE_VIEWS)/rxs_slice_slow.clock --period 1176 --uncertainty 35 \
	  --derate 1.05 --margin $(SLICE_BUDGET_MARGIN) --group-margin reset=$(SLICE_RESET_MARGIN) \
	  --out $(SLICE_VIEWS)/rxs_slice_budget_slow.lib
	@$(KEEP_DATES) restore $(SLICE_VIEWS)/dates.txt

# The top closes its side of each hop 20 ps inside the budget, and of the
# core reset's hop 60 ps. The reset runs up the spine to the far pair as
# one chain of inverters, which flat timing read 38 ps slower than the
# top's own layout did (top-route-26: 552.8 ps into u_slice6, where the
# layout read 513.8).
SLICE_BUDGET_MARGIN ?= 20
SLICE_RESET_MARGIN  ?= 60

report-route-slice:
	$(SLICE_MAKE) run RUN_SCRIPT=$(SLICE_FLOW_FILES)/report_route.tcl RUN_LOG_NAME_STEM=6_report_route

image-routed-slice:
	cd $(SLICE_WORK) && QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp FLOW_HOME=$(FLOW_HOME) \
	  SLICE_DEF=$(SLICE_FINAL)/rxs_slice.def SLICE_IMAGE=$(SLICE_WORK)/rxs_slice_routed.png \
	  openroad -exit -no_init $(SLICE_FLOW_FILES)/image_routed.tcl
	@mkdir -p $(IMAGES_DIR)
	convert $(SLICE_WORK)/rxs_slice_routed.png -colors 32 $(IMAGES_DIR)/$(SLICE_NAME)_routed.png

route-trial-slice:
	$(SLICE_MAKE) run RUN_SCRIPT=$(SLICE_FLOW_FILES)/route_trial.tcl RUN_LOG_NAME_STEM=3_place_route_trial

report-place-slice:
	$(SLICE_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/tools/report_place.tcl RUN_LOG_NAME_STEM=3_place_report \
	  SLICE_FLOW_DIR=$(SLICE_FLOW_FILES)

# ---------------------------------------------------------------- CI size
ci-place-slice: slice-inputs
	$(SLICE_MAKE) $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_MAKE) run RUN_SCRIPT=$(SLICE_FLOW_FILES)/place_checks.tcl RUN_LOG_NAME_STEM=3_3_place_checks \
	  PLACE_CHECK_DB=$(or $(PLACE_CHECK_DB),3_3_place_gp.odb) PLACE_CHECK_SDC=$(or $(PLACE_CHECK_SDC),$(SLICE_SDC))
	@grep -q "^place checks: pass" $(SLICE_LOGS)/3_3_place_checks.log

# ---------------------------------------------------------------- floorplan targets
check-floorplan-slice:
	cd $(SLICE_WORK) && FLOORPLAN_CHECK_DB=$(SLICE_RESULTS)/3_place.odb FLOORPLAN_CHECK_CONFIG="$(SLICE_CONFIG_LIST)" \
	  $(LAYOUT_EXE) -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

# The layout tool draws no picture, so the open tool draws it from a DEF.
# A 32-colour palette keeps the picture near 100 kB.
image-slice:
	echo "read_db $(SLICE_RESULTS)/3_place.odb; write_def $(SLICE_RESULTS)/3_place.def" > $(SLICE_WORK)/write_def.tcl
	cd $(SLICE_WORK) && $(LAYOUT_EXE) -exit -no_init write_def.tcl
	cd $(SLICE_WORK) && QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp FLOW_HOME=$(FLOW_HOME) \
	  SLICE_DEF=$(SLICE_RESULTS)/3_place.def SLICE_IMAGE=$(SLICE_WORK)/rxs_slice_placed.png \
	  openroad -exit -no_init $(PROJECT_DIR)/scripts/slice_image.tcl
	@mkdir -p $(IMAGES_DIR)
	convert $(SLICE_WORK)/rxs_slice_placed.png -colors 32 $(IMAGES_DIR)/$(SLICE_NAME)_placed.png

# ---------------------------------------------------------------- pictures
images:
	@test -n "$(wildcard $(IMAGES_DIR)/*.png)" || { echo "no pictures in $(IMAGES_DIR): lay the product out first"; exit 1; }
	cp $(IMAGES_DIR)/*.png $(PROJECT_DIR)/doc/images/
