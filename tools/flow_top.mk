# ============================================================================
# flow_top.mk : top layout through the stock flow on laypnr
# ============================================================================

TOP_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(dir $(TOP_MAKEFILE))flow.mk

# ---------------------------------------------------------------- top inputs
TOP_NETLIST ?= $(PROJECT_DIR)/$(BUILD)/synth/rxs_top/synth.v
TOP_SDC     ?= $(PROJECT_DIR)/constraints/rxs_top.sdc
TOP_WORK    ?= $(PROJECT_DIR)/$(BUILD)/flow/rxs_top

# Release 1.0's settings, and the derivative's own on top of them
TOP_BASE_CONFIG := $(PROJECT_DIR)/flow/rxs_top/config.mk
TOP_CONFIG  := $(PROJECT_DIR)/flow/$(TOP_NAME)/config.mk
TOP_CONFIGS := $(TOP_BASE_CONFIG)$(if $(filter-out $(TOP_BASE_CONFIG),$(TOP_CONFIG)),$(comma)$(TOP_CONFIG))
TOP_RESULTS  = $(TOP_WORK)/results/asap7/rxs_top/base
TOP_LOGS     = $(TOP_WORK)/logs/asap7/rxs_top/base
TOP_REPORTS  = $(TOP_WORK)/reports/asap7/rxs_top/base

TOP_FLOW_FILES := $(PROJECT_DIR)/flow/rxs_top

# Abstracts and views that the top's database holds
RXS_SLICE_LEF   ?= $(SLICE_WORK)/rxs_slice.lef
RXS_SLICE_VIEWS ?= $(SLICE_WORK)/views
RXS_SENSOR_LEF  ?= $(PROJECT_DIR)/views/supply_sensor.lef
RXS_SENSOR_LIB  ?= $(PROJECT_DIR)/views/supply_sensor_ss.lib
TOP_VIEWS = $(RXS_SLICE_LEF) $(RXS_SLICE_VIEWS)/rxs_slice_slow.lib $(RXS_SLICE_VIEWS)/rxs_slice_fast.lib \
  $(RXS_SLICE_VIEWS)/rxs_slice_slow.clock $(RXS_SLICE_VIEWS)/rxs_slice_budget_slow.lib \
  $(RXS_SENSOR_LEF) $(RXS_SENSOR_LIB) $(PROJECT_DIR)/views/supply_sensor_ff.lib

# The tree builder spends skew on timing unless it is bounded. Registers on
# port paths must stay within 30 ps of the mean arrival.
TOP_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 25

# The top's stages run on eight threads, pinned so that its runs repeat
TOP_LAYOUT_THREADS ?= 8

TOP_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOP_LAYOUT_THREADS) BUILD_ROOT=$(PROJECT_DIR)/$(BUILD) \
  SYNTH_NETLIST_FILES=$(TOP_RESULTS)/1_2_yosys.v SDC_FILE=$(TOP_SDC) \
  RXS_SLICE_LEF=$(RXS_SLICE_LEF) RXS_SLICE_VIEWS=$(RXS_SLICE_VIEWS) \
  RXS_SENSOR_LEF=$(RXS_SENSOR_LEF) RXS_SENSOR_LIB=$(RXS_SENSOR_LIB) \
  PRE_GLOBAL_PLACE_TCL=$(PROJECT_DIR)/tools/rxs_top_place.tcl \
  PRE_RESIZE_TCL=$(PROJECT_DIR)/tools/rxs_top_resize.tcl \
  PRE_DETAIL_ROUTE_TCL=$(PROJECT_DIR)/tools/rxs_top_detail.tcl \
  POST_DETAIL_ROUTE_TCL=$(PROJECT_DIR)/tools/rxs_top_routed.tcl \
  CTS_ARGS="$(TOP_CTS_ARGS)" \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-inputs floorplan-top place-top route-trial-top report-top image-top cts-top grt-top route-top \
  final-top power-sources-top report-route-top image-routed-top

# ---------------------------------------------------------------- stamps
top-inputs:
	@test -f $(TOP_NETLIST) || { echo "missing netlist $(TOP_NETLIST)"; exit 1; }
	@test -f $(TOP_SDC) || { echo "missing constraints $(TOP_SDC)"; exit 1; }
	@for view in $(TOP_VIEWS); do test -f $$view || { echo "missing view $$view"; exit 1; }; done
	@mkdir -p $(TOP_RESULTS) $(TOP_LOGS) $(TOP_REPORTS)
	@cmp -s $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v || cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	@cmp -s $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc || cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	@$(COMMON_FLOW_FILES)/stage_stamps.sh $(TOP_RESULTS) $(TOP_CONFIGS) \
	  "1_synth:inputs|libraries:$(TOP_RESULTS)/1_2_yosys.v,$(TOP_RESULTS)/1_2_yosys.sdc,$(subst $(space),$(comma),$(TOP_VIEWS))" \
	  "2_1_floorplan:floorplan:$(TOP_FLOW_FILES)/floorplan.tcl,$(TOP_FLOW_FILES)/pins.tcl,$(TOP_FLOW_FILES)/scan_swap.tcl,$(COMMON_FLOW_FILES)/scan.tcl" \
	  "2_2_floorplan_macro::$(TOP_FLOW_FILES)/macro_place.tcl,$(TOP_FLOW_FILES)/blockages.tcl" \
	  "2_3_floorplan_tapcell::" \
	  "2_4_floorplan_pdn::$(TOP_FLOW_FILES)/pdn.tcl" \
	  "3_1_place_gp_skip_io:routing:$(TOP_FLOW_FILES)/place.tcl,$(TOP_FLOW_FILES)/alarm.tcl,$(TOP_FLOW_FILES)/scan_stitch.tcl" \
	  "3_2_place_iop::" \
	  "3_3_place_gp:placement:$(TOP_FLOW_FILES)/place_release.tcl,$(PROJECT_DIR)/tools/rxs_top_place.tcl" \
	  "3_4_place_resized::$(PROJECT_DIR)/tools/rxs_top_resize.tcl" \
	  "3_5_place_dp::$(TOP_FLOW_FILES)/place_repair.tcl,$(TOP_FLOW_FILES)/slice_reset.tcl" \
	  "4_1_cts:clock tree:$(TOP_FLOW_FILES)/cts_pre.tcl,$(TOP_FLOW_FILES)/cts_post.tcl,$(TOP_MAKEFILE)" \
	  "5_1_grt:global route:$(TOP_FLOW_FILES)/route_layers.tcl" \
	  "5_2_route::$(PROJECT_DIR)/tools/rxs_top_detail.tcl,$(PROJECT_DIR)/tools/rxs_top_routed.tcl,$(TOP_FLOW_FILES)/route_post.tcl,$(TOP_FLOW_FILES)/route_eco.tcl" \
	  "5_3_fillcell::" \
	  "6_1_fill:finish:"

# ---------------------------------------------------------------- stages
floorplan-top: top-inputs
	$(TOP_MAKE) floorplan

place-top: top-inputs
	$(TOP_MAKE) place
	$(MAKE) --no-print-directory report-top image-top

cts-top: top-inputs
	$(TOP_MAKE) cts

grt-top: top-inputs
	$(TOP_MAKE) grt
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_FLOW_FILES)/report_grt.tcl RUN_LOG_NAME_STEM=5_1_grt_report

route-top: grt-top
	$(TOP_MAKE) route
	$(TOP_MAKE) finish
	$(MAKE) --no-print-directory final-top report-route-top image-routed-top

# ---------------------------------------------------------------- hand-off
TOP_FINAL := $(TOP_WORK)/final

# The DEF is the one that the final step writes from its database. The GDS
# is the merge of the top with the slice, sensor and cell layouts, with the
# top's port shapes on drawn metal too.
final-top:
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/rxs_top.def
	klayout -zz -rd in_gds=$(TOP_RESULTS)/6_final.gds -rd out_gds=$(TOP_FINAL)/rxs_top.gds \
	  -r $(TOP_FLOW_FILES)/gds_pins.py
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/rxs_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/rxs_top.spef

# The sign-off drop check is fed at the bumps. Their feed points replace the
# power table at the end of the sign-off configuration.
TOP_SIGNOFF := $(PROJECT_DIR)/signoff/$(TOP_NAME).toml
TOP_POWER_TITLE := \# ---------------------------------------------------------------- power

power-sources-top:
	mkdir -p $(TOP_FINAL)
	TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_BUMPS=$(TOP_REPORTS)/bumps.txt TOP_SOURCES=$(TOP_FINAL)/power_sources.toml \
	  $(LAYOUT_EXE) -exit -no_init $(TOP_FLOW_FILES)/power_sources.tcl
	sed '/^$(TOP_POWER_TITLE)$$/,$$d' $(TOP_SIGNOFF) > $(TOP_FINAL)/$(TOP_NAME).toml
	{ echo '$(TOP_POWER_TITLE)'; \
	  echo '# Feed points at the bumps, written by power_sources.tcl (make power-sources-top)'; \
	  cat $(TOP_FINAL)/power_sources.toml; } >> $(TOP_FINAL)/$(TOP_NAME).toml
	signoff validate $(TOP_FINAL)/$(TOP_NAME).toml
	cp $(TOP_FINAL)/$(TOP_NAME).toml $(TOP_SIGNOFF)

report-route-top:
	for mode in func shift; do \
	  $(TOP_MAKE) run RUN_SCRIPT=$(TOP_FLOW_FILES)/report_route.tcl RUN_LOG_NAME_STEM=6_report_route_$$mode \
	    RXS_REPORT_MODE=$$mode || exit 1; \
	done
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_FLOW_FILES)/report_ir.tcl RUN_LOG_NAME_STEM=6_report_ir

# A 32-colour palette keeps the picture small
image-routed-top:
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp FLOW_HOME=$(FLOW_HOME) \
	  TOP_DEF=$(TOP_FINAL)/rxs_top.def TOP_LEFS="$(RXS_SLICE_LEF) $(RXS_SENSOR_LEF)" \
	  TOP_IMAGE=$(TOP_WORK)/rxs_top_routed.png \
	  openroad -threads $(LAYOUT_THREADS) -exit -no_init $(TOP_FLOW_FILES)/image_routed.tcl
	@mkdir -p $(IMAGES_DIR)
	convert $(TOP_WORK)/rxs_top_routed.png -colors 32 $(IMAGES_DIR)/$(TOP_NAME)_routed.png

# The trial route reads the congestion and the spine's cross-section at the
# sensor, and saves no database
route-trial-top:
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_FLOW_FILES)/route_trial.tcl RUN_LOG_NAME_STEM=3_place_route_trial

# ---------------------------------------------------------------- reports
# SS Liberty of every threshold voltage that the netlist may use, then the macros
TOP_SS_LIBS = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_*.lib*)) \
  $(RXS_SENSOR_LIB) $(RXS_SLICE_VIEWS)/rxs_slice_slow.lib

report-top:
	cd $(TOP_WORK) && TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_SDC=$(TOP_RESULTS)/3_place.sdc \
	  TOP_LIBS="$(TOP_SS_LIBS)" TOP_REPORTS=$(TOP_REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -exit $(TOP_FLOW_FILES)/report_place.tcl \
	  2>&1 | tee $(TOP_LOGS)/report_place.log

# The layout tool draws no picture, so the open tool draws it from a DEF
image-top:
	cd $(TOP_WORK) && TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_DEF=$(TOP_RESULTS)/3_place.def \
	  $(LAYOUT_EXE) -exit -no_init $(TOP_FLOW_FILES)/write_def.tcl
	mkdir -p $(IMAGES_DIR)
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_RESULTS)/3_place.def \
	  TOP_LEFS="$(RXS_SLICE_LEF) $(RXS_SENSOR_LEF)" FLOW_HOME=$(FLOW_HOME) \
	  TOP_IMAGE=$(IMAGES_DIR)/$(TOP_NAME)_placed.png \
	  openroad -threads $(LAYOUT_THREADS) -exit -no_init $(TOP_FLOW_FILES)/image.tcl
