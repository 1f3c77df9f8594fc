# ============================================================================
# handoff.mk : hand-off views of every level for chip integration
# ============================================================================

HANDOFF       ?= $(PROJECT_DIR)/$(BUILD)/handoff
HANDOFF_LOGS   = $(HANDOFF)/logs
HANDOFF_CHECK  = $(HANDOFF)/check
HANDOFF_SKIP  ?=

HANDOFF_SLICE  = $(HANDOFF)/rxs_slice
HANDOFF_TOP    = $(HANDOFF)/rxs_top
HANDOFF_SENSOR = $(HANDOFF)/supply_sensor

HANDOFF_SLICE_DB  = $(SLICE_RESULTS)/6_final.odb
HANDOFF_TOP_DB    = $(TOP_RESULTS)/6_final.odb
HANDOFF_SLICE_DEF = $(SLICE_FINAL)/rxs_slice.def
HANDOFF_TOP_DEF   = $(TOP_FINAL)/rxs_top.def
HANDOFF_BUDGETS   = $(TARGETS_DIR)/slice_port_budgets.csv

HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_RC       = $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_RC_CUTS  = $(HANDOFF_PLATFORM)/setRC.tcl
HANDOFF_TECH     = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

.PHONY: handoff handoff-views handoff-slice handoff-top handoff-sensor handoff-manifests \
  handoff-check handoff-check-slice handoff-check-top handoff-check-sensor handoff-check-fault

# ----------------------------------------------------------------------------
# Stages, then the views
# ----------------------------------------------------------------------------

# Each stage is a make call of its own, as in the sign-off run. The views
# only read what the stages leave. handoff-check compares them with the
# sign-off run of the same layout, so it follows that run.
handoff:
	$(MAKE) synth
	$(MAKE) place-slice
	$(MAKE) route-slice
	$(MAKE) views-slice
	$(MAKE) sensor-gds
	$(MAKE) place-top
	$(MAKE) route-top
	$(MAKE) handoff-views

handoff-views:
	$(MAKE) --no-print-directory handoff-slice
	$(MAKE) --no-print-directory handoff-top
	$(MAKE) --no-print-directory handoff-sensor
	$(MAKE) --no-print-directory handoff-manifests

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

HANDOFF_LAYOUT_TOOL = $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS)
HANDOFF_OPEN_TOOL   = $(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS)
STA_EXE            ?= sta
HANDOFF_TIMER       = $(STA_EXE) -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

# Session name, environment, tool and script. A session that fails shows
# the end of its log.
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1)"
	@start=$$(date +%s); \
	$(2) $(3) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed"; exit 1; }; \
	echo "session seconds $$(( $$(date +%s) - start ))" >> $(HANDOFF_LOGS)/$(1).log
endef

# The kit's Liberty at one corner (ss, tt or ff), SRAM included
handoff_cells = $(call asap7_liberty,$(subst s,S,$(subst t,T,$(subst f,F,$(1)))))

HANDOFF_LIBERTY_rxs_slice = $(call handoff_cells,$(1))
HANDOFF_LIBERTY_rxs_top   = $(call handoff_cells,$(1)) $(PROJECT_DIR)/views/supply_sensor_$(1).lib \
  $(HANDOFF_SLICE)/rxs_slice_$(1).lib

# Sign-off's timer, OpenSTA, passes no clock edge through an ICG whose SE
# is held at 1, so in shift mode it leaves the gated registers unclocked.
# The sessions that must time as sign-off does read a run-time copy of the
# kit's sequential Liberty whose clock gates' falling arc has no condition.
HANDOFF_TIMER_LIBERTY = $(PROJECT_DIR)/$(BUILD)/timer_liberty
HANDOFF_TIMER_SEQ    := $(foreach corner,SS TT FF,$(foreach vt,R L SL,asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

timer_cells = $(patsubst $(ASAP7_NLDM)/asap7sc7p5t_SEQ_%,$(HANDOFF_TIMER_LIBERTY)/asap7sc7p5t_SEQ_%, \
  $(call handoff_cells,$(1)))

HANDOFF_TIMER_LIBERTY_rxs_slice = $(call timer_cells,$(1))
HANDOFF_TIMER_LIBERTY_rxs_top   = $(call timer_cells,$(1)) $(PROJECT_DIR)/views/supply_sensor_$(1).lib \
  $(HANDOFF_SLICE)/rxs_slice_$(1).lib

.PHONY: handoff-timer-liberty
handoff-timer-liberty:
	@mkdir -p $(HANDOFF_TIMER_LIBERTY)
	@for file in $(HANDOFF_TIMER_SEQ); do \
	  $(PYTHON_EXE) scripts/icg_liberty.py $(ASAP7_NLDM)/$$file $(HANDOFF_TIMER_LIBERTY)/$$file > /dev/null || exit 1; \
	done

HANDOFF_LEFS_rxs_slice = $(CELL_LEFS) $(ASAP7_LEF)/fakeram7_64x256.lef
HANDOFF_LEFS_rxs_top   = $(CELL_LEFS) $(RXS_SLICE_LEF) $(RXS_SENSOR_LEF)

# Level, database, DEF, constraints, output folder, estimate note. The
# parasitics come from OpenROAD's extraction of the DEF, because the layout
# tool's own read the top's clock trunk 50 ps faster at SS than the
# sign-off extraction, which OpenROAD's matches. The constraints are
# rendered in OpenROAD from the DEF, because the layout tool's reading of
# the port reference picked other registers than sign-off's, 2.5 ps apart
# on the slice at SS.
define handoff_level_views
	$(call handoff_session,$(1)_layout,HANDOFF_DB=$(2) HANDOFF_OUT=$(5) HANDOFF_WORK=$(HANDOFF_LOGS)/$(1) \
	  HANDOFF_PINS=$(HANDOFF_LOGS)/$(1)/pins.csv,$(HANDOFF_LAYOUT_TOOL) scripts/handoff_layout.tcl)
	$(call handoff_session,$(1)_netlist,NETLIST_DB=$(2) NETLIST_OUT=$(5)/$(1).v, \
	  $(HANDOFF_LAYOUT_TOOL) scripts/write_netlist.tcl)
	$(call handoff_session,$(1)_extract,HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" HANDOFF_DEF=$(3) \
	  HANDOFF_RC_RULES=$(HANDOFF_RC) HANDOFF_RC_SETTINGS=$(HANDOFF_RC_CUTS) HANDOFF_SPEF_OUT=$(5)/$(1).spef, \
	  $(HANDOFF_OPEN_TOOL) scripts/handoff_extract.tcl)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(1)_$(corner),HANDOFF_CORNER=$(corner) \
	  HANDOFF_DB=$(2) HANDOFF_SPEF=$(5)/$(1).spef HANDOFF_SDC=$(4) HANDOFF_WORK=$(HANDOFF_LOGS)/$(1) \
	  HANDOFF_LIBERTY="$(call HANDOFF_LIBERTY_$(1),$(corner))" HANDOFF_LIB_OUT=$(5)/$(1)_$(corner).lib \
	  HANDOFF_ESTIMATE="$(strip $(6))",$(HANDOFF_LAYOUT_TOOL) scripts/handoff_liberty.tcl)
	)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_session,$(1)_$(mode)_$(corner),HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) \
	  HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" HANDOFF_DEF=$(3) HANDOFF_SPEF=$(5)/$(1).spef HANDOFF_SDC=$(4) \
	  HANDOFF_LIBERTY="$(call HANDOFF_TIMER_LIBERTY_$(1),$(corner))" HANDOFF_SDC_OUT=$(5)/$(1)_$(mode)_$(corner).sdc \
	  HANDOFF_REFERENCE=$(HANDOFF_LOGS)/$(1)/reference_$(mode)_$(corner).tsv, \
	  $(HANDOFF_OPEN_TOOL) scripts/handoff_sdc.tcl)
	))
endef

# ----------------------------------------------------------------------------
# rxs_slice
# ----------------------------------------------------------------------------

HANDOFF_SRAM_NOTE = The SRAM fakeram7_64x256 has a typical view only, which stands in at every corner with \
  a cell derate of 0.90 early and 1.10 late.

# The budgets by pin group come from the targets include
HANDOFF_WITH_BUDGETS = $(if $(filter slice_port_budgets.csv,$(HANDOFF_SKIP)),,1)

handoff-slice: $(if $(HANDOFF_WITH_BUDGETS),port-budgets) handoff-timer-liberty
	@rm -rf $(HANDOFF_SLICE)
	@mkdir -p $(HANDOFF_SLICE) $(HANDOFF_LOGS)/rxs_slice
	$(call handoff_level_views,rxs_slice,$(HANDOFF_SLICE_DB),$(HANDOFF_SLICE_DEF),$(SLICE_SDC),$(HANDOFF_SLICE), \
	  $(HANDOFF_SRAM_NOTE))
	cp $(SLICE_FINAL)/rxs_slice.gds $(SLICE_WORK)/pin_order.csv $(HANDOFF_SLICE)/
	$(if $(HANDOFF_WITH_BUDGETS),cp $(HANDOFF_BUDGETS) $(HANDOFF_SLICE)/slice_port_budgets.csv)

# ----------------------------------------------------------------------------
# rxs_top
# ----------------------------------------------------------------------------

HANDOFF_TOP_NOTE = It rests on the slice models, whose SRAM fakeram7_64x256 has a typical view only, \
  which stands in at every corner with a cell derate of 0.90 early and 1.10 late.

handoff-top: handoff-timer-liberty
	@for corner in $(HANDOFF_CORNERS); do \
	  test -f $(HANDOFF_SLICE)/rxs_slice_$$corner.lib \
	    || { echo "handoff: no slice model at $$corner, make handoff-slice first"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_TOP)
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)/rxs_top
	$(call handoff_level_views,rxs_top,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_DEF),$(TOP_SDC),$(HANDOFF_TOP), \
	  $(HANDOFF_TOP_NOTE))
	cp $(TOP_FINAL)/rxs_top.gds $(HANDOFF_TOP)/
	cp $(HANDOFF_LOGS)/rxs_top/pins.csv $(HANDOFF_TOP)/pin_order.csv

# ----------------------------------------------------------------------------
# supply_sensor
# ----------------------------------------------------------------------------

# The model reads its code and alarm from the stimulus package, which goes
# with it
handoff-sensor:
	@test -f $(SENSOR_GDS) || { echo "handoff: no $(SENSOR_GDS), make sensor-gds first"; exit 1; }
	@rm -rf $(HANDOFF_SENSOR)
	@mkdir -p $(HANDOFF_SENSOR)
	cp $(SENSOR_LEF) $(SENSOR_LIBS) views/supply_sensor.sv tb/sensor_stimulus_pkg.sv $(SENSOR_GDS) $(HANDOFF_SENSOR)/

# ----------------------------------------------------------------------------
# Manifests
# ----------------------------------------------------------------------------

# One record a view: file | sources | estimate | note
define handoff_slice_records
rxs_slice.gds | $(SLICE_FINAL)/rxs_slice.gds | no | Routed slice with its pins on drawn metal. The SRAMs are empty cells, because the kit has no SRAM layout.
rxs_slice.lef | $(HANDOFF_SLICE_DB) | no | Abstract with the signal pins on the east (spine) edge, VDD and VSS on the M6 straps, and M1 to M6 closed over the block.
rxs_slice.v | $(HANDOFF_SLICE_DB) | no | Routed netlist without taps, fill and decaps.
rxs_slice.spef | $(HANDOFF_SLICE_DEF) $(HANDOFF_RC) | no | Extracted by OpenROAD with the kit's rules and the platform's cut resistances. The rules hold one RC corner, so this one file serves SS, TT and FF.
rxs_slice_ss.lib | $(HANDOFF_SLICE_DB) $(SLICE_SDC) | yes | Model at SS from the layout mode of the constraints without port drivers, on rxs_slice.spef. Its delay arcs carry no derate. $(HANDOFF_SRAM_NOTE)
rxs_slice_tt.lib | $(HANDOFF_SLICE_DB) $(SLICE_SDC) | yes | Model at TT, written as the SS one. $(HANDOFF_SRAM_NOTE)
rxs_slice_ff.lib | $(HANDOFF_SLICE_DB) $(SLICE_SDC) | yes | Model at FF, written as the SS one. $(HANDOFF_SRAM_NOTE)
rxs_slice_func_ss.sdc | $(SLICE_SDC) $(HANDOFF_SLICE_DB) | no | Function mode at SS, rendered on the routed clock tree with the reference register that sign-off's rule picks at SS.
rxs_slice_func_tt.sdc | $(SLICE_SDC) $(HANDOFF_SLICE_DB) | no | Function mode at TT, rendered as at SS.
rxs_slice_func_ff.sdc | $(SLICE_SDC) $(HANDOFF_SLICE_DB) | no | Function mode at FF, rendered as at SS.
rxs_slice_shift_ss.sdc | $(SLICE_SDC) $(HANDOFF_SLICE_DB) | no | Shift mode at SS, rendered as the function mode.
rxs_slice_shift_tt.sdc | $(SLICE_SDC) $(HANDOFF_SLICE_DB) | no | Shift mode at TT, rendered as the function mode.
rxs_slice_shift_ff.sdc | $(SLICE_SDC) $(HANDOFF_SLICE_DB) | no | Shift mode at FF, rendered as the function mode.
pin_order.csv | $(SLICE_WORK)/pin_order.csv | no | Pin order of the floorplan, checked against the routed database.
slice_port_budgets.csv | $(HANDOFF_BUDGETS) | no | Port budgets by pin group.
endef

define handoff_top_records
rxs_top.gds | $(TOP_FINAL)/rxs_top.gds | no | Routed top with the slices' GDS and the sensor's GDS abstract merged in and the ports on drawn metal.
rxs_top.lef | $(HANDOFF_TOP_DB) | no | Abstract with the signal pins on the bottom and top edges, the four supplies on the M9 straps, and M1 to M9 closed over the block.
rxs_top.v | $(HANDOFF_TOP_DB) | no | Routed netlist without taps, fill and decaps. The slices and the sensor are instances.
rxs_top.spef | $(HANDOFF_TOP_DEF) $(HANDOFF_RC) | no | Extracted by OpenROAD with the kit's rules and the platform's cut resistances. The rules hold one RC corner, so this one file serves SS, TT and FF. The slices' own parasitics are in rxs_slice.spef.
rxs_top_ss.lib | $(HANDOFF_TOP_DB) $(TOP_SDC) $(HANDOFF_SLICE)/rxs_slice_ss.lib | yes | Model at SS from the layout mode of the constraints without port drivers, with the slice model and the sensor view of the same corner. Its delay arcs carry no derate. $(HANDOFF_TOP_NOTE)
rxs_top_tt.lib | $(HANDOFF_TOP_DB) $(TOP_SDC) $(HANDOFF_SLICE)/rxs_slice_tt.lib | yes | Model at TT, written as the SS one. $(HANDOFF_TOP_NOTE)
rxs_top_ff.lib | $(HANDOFF_TOP_DB) $(TOP_SDC) $(HANDOFF_SLICE)/rxs_slice_ff.lib | yes | Model at FF, written as the SS one. $(HANDOFF_TOP_NOTE)
rxs_top_func_ss.sdc | $(TOP_SDC) $(HANDOFF_TOP_DB) | no | Function mode at SS, rendered on the routed clock trees with the reference registers that sign-off's rule picks at SS.
rxs_top_func_tt.sdc | $(TOP_SDC) $(HANDOFF_TOP_DB) | no | Function mode at TT, rendered as at SS.
rxs_top_func_ff.sdc | $(TOP_SDC) $(HANDOFF_TOP_DB) | no | Function mode at FF, rendered as at SS.
rxs_top_shift_ss.sdc | $(TOP_SDC) $(HANDOFF_TOP_DB) | no | Shift mode at SS, rendered as the function mode.
rxs_top_shift_tt.sdc | $(TOP_SDC) $(HANDOFF_TOP_DB) | no | Shift mode at TT, rendered as the function mode.
rxs_top_shift_ff.sdc | $(TOP_SDC) $(HANDOFF_TOP_DB) | no | Shift mode at FF, rendered as the function mode.
pin_order.csv | $(HANDOFF_TOP_DB) | no | Pins of the bottom and top edges with their layer and place, from the routed database.
endef

define handoff_sensor_records
supply_sensor.lef | $(SENSOR_LEF) | no | Abstract of the sensor macro.
supply_sensor_ss.lib | views/supply_sensor_ss.lib | no | Timing view at SS.
supply_sensor_tt.lib | views/supply_sensor_tt.lib | no | Timing view at TT.
supply_sensor_ff.lib | views/supply_sensor_ff.lib | no | Timing view at FF.
supply_sensor.sv | views/supply_sensor.sv | no | Behavioural model, which takes its code and alarm from sensor_stimulus_pkg.
sensor_stimulus_pkg.sv | tb/sensor_stimulus_pkg.sv | no | Stimulus package that the model imports.
supply_sensor.gds | $(SENSOR_GDS) | no | GDS abstract with outline, pins and labels, drawn from the LEF. The chip merges the sensor's own layout in its place.
endef

handoff_models = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)
handoff_sdcs   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))

HANDOFF_SLICE_FILES  := rxs_slice.gds rxs_slice.lef rxs_slice.v rxs_slice.spef $(call handoff_models,rxs_slice) \
  $(call handoff_sdcs,rxs_slice) pin_order.csv slice_port_budgets.csv
HANDOFF_TOP_FILES    := rxs_top.gds rxs_top.lef rxs_top.v rxs_top.spef $(call handoff_models,rxs_top) \
  $(call handoff_sdcs,rxs_top) pin_order.csv
HANDOFF_SENSOR_FILES := supply_sensor.lef $(foreach corner,$(HANDOFF_CORNERS),supply_sensor_$(corner).lib) \
  supply_sensor.sv sensor_stimulus_pkg.sv supply_sensor.gds

# Make writes a records file while it expands the recipe, before any line
# runs, so the folder is made in the same expansion
handoff_records  = $(shell mkdir -p $(HANDOFF_LOGS))$(HANDOFF_LOGS)/$(1).records
handoff_manifest = $(PYTHON_EXE) scripts/handoff_manifest.py write --level $(1) --product $(PRODUCT) --dir $(HANDOFF)/$(1) \
  --records $(HANDOFF_LOGS)/$(1).records --root $(PROJECT_DIR) --skip $(HANDOFF_SKIP)

handoff-manifests:
	$(file >$(call handoff_records,rxs_slice),$(handoff_slice_records))
	$(file >$(call handoff_records,rxs_top),$(handoff_top_records))
	$(file >$(call handoff_records,supply_sensor),$(handoff_sensor_records))
	@$(call handoff_manifest,rxs_slice)
	@$(call handoff_manifest,rxs_top)
	@$(call handoff_manifest,supply_sensor)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every step leaves CHECK lines in a log of its own. A step that stops
# without a failing line, or ends without any line, gets a failing line.
define handoff_check_step
	@mkdir -p $(HANDOFF_CHECK)
	@echo "handoff check: $(1)"
	@status=0; $(2) > $(HANDOFF_CHECK)/$(1).log 2>&1 || status=$$?; \
	if ! grep -q "^CHECK " $(HANDOFF_CHECK)/$(1).log; then \
	  echo "CHECK $(1).run FAIL no check ran, exit $$status" >> $(HANDOFF_CHECK)/$(1).log; \
	elif [ $$status -ne 0 ] && ! grep -q "^CHECK .* FAIL" $(HANDOFF_CHECK)/$(1).log; then \
	  echo "CHECK $(1).run FAIL exit $$status" >> $(HANDOFF_CHECK)/$(1).log; \
	fi
endef

# A session must also reach its closing line. It runs in the layout tool
# unless a fourth argument names another.
define handoff_check_session
	$(call handoff_check_step,$(1),$(2) $(or $(4),$(HANDOFF_LAYOUT_TOOL)) $(3))
	@grep -q "^handoff_check: .* done$$" $(HANDOFF_CHECK)/$(1).log \
	  || echo "CHECK $(1).session FAIL stopped before its end" >> $(HANDOFF_CHECK)/$(1).log
endef

# The models may be optimistic on flat timing by no more than the 10 ps of
# hold margin that both layouts keep. The hand-off's own timing runs in
# OpenSTA, sign-off's timer. The layout tool captures an output at its
# reference register's early arrival where OpenSTA takes the late one, which
# put the slice's worst setup 20 ps from sign-off's at FF.
HANDOFF_OPTIMISM          ?= 10
HANDOFF_SIGNOFF_TOLERANCE ?= 2
HANDOFF_SIGNOFF           ?= $(PROJECT_DIR)/build/signoff
SIGNOFF_NAME_rxs_slice    := $(SLICE_NAME)
SIGNOFF_NAME_rxs_top      := $(TOP_NAME)

HANDOFF_OUTPUTS_rxs_slice := rec_valid reg_ack
HANDOFF_INPUTS_rxs_slice  := desc_replay refill_rsp_addr[233]
HANDOFF_CLOCKS_rxs_slice  := clk
HANDOFF_OUTPUTS_rxs_top   := rec_valid s_axi_rdata[0] fabric_out[0]
HANDOFF_INPUTS_rxs_top    := desc_valid s_axi_wdata[0] fabric_in[0]
HANDOFF_CLOCKS_rxs_top    := clk axi_clk fab_clk sns_clk

handoff_lef_size = $$(awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(1))
handoff_quoted   = $(foreach item,$(1),'$(item)')

# Level, expected views, pin edges
define handoff_level_checks
	$(call handoff_check_step,$(1)_manifest,$(PYTHON_EXE) scripts/handoff_manifest.py verify --level $(1) \
	  --dir $(HANDOFF)/$(1) --root $(PROJECT_DIR) --expect $(filter-out $(HANDOFF_SKIP),$(2)))
	$(call handoff_check_step,$(1)_ports,$(PYTHON_EXE) scripts/handoff_check.py ports --level $(1) \
	  --netlist $(HANDOFF)/$(1)/$(1).v --pins $(HANDOFF_LOGS)/$(1)/pins.csv --order $(HANDOFF)/$(1)/pin_order.csv \
	  --edges $(3))
	$(call handoff_check_step,$(1)_spef,$(PYTHON_EXE) scripts/handoff_check.py spef --level $(1) \
	  --spef $(HANDOFF)/$(1)/$(1).spef --signoff $(HANDOFF_SIGNOFF)/$(SIGNOFF_NAME_$(1)))
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff_check_session,$(1)_$(corner)_$(mode),CHECK_LEVEL=$(1) CHECK_CORNER=$(corner) CHECK_MODE=$(mode) CHECK_DIR=$(HANDOFF)/$(1) \
	  CHECK_LIBERTY="$(call HANDOFF_TIMER_LIBERTY_$(1),$(corner))" CHECK_OUT=$(HANDOFF_CHECK)/$(1)_$(corner)_$(mode).tsv, \
	  scripts/handoff_check_flat.tcl,$(HANDOFF_TIMER))
	)
	$(call handoff_check_session,$(1)_$(corner)_model,CHECK_LEVEL=$(1) CHECK_CORNER=$(corner) \
	  CHECK_DIR=$(HANDOFF)/$(1) CHECK_WORK=$(HANDOFF_LOGS)/$(1) CHECK_TECH_LEF=$(HANDOFF_TECH) CHECK_EDGES="$(3)" \
	  CHECK_LIBERTY="$(call HANDOFF_LIBERTY_$(1),$(corner))" CHECK_OUTPUTS="$(HANDOFF_OUTPUTS_$(1))" \
	  CHECK_INPUTS="$(HANDOFF_INPUTS_$(1))" CHECK_OUT=$(HANDOFF_CHECK)/$(1)_$(corner)_model.tsv, \
	  scripts/handoff_check_model.tcl)
	$(call handoff_check_step,$(1)_$(corner)_timing,$(PYTHON_EXE) scripts/handoff_check.py timing --level $(1) \
	  --corner $(corner) --flat $(HANDOFF_CHECK)/$(1)_$(corner)_func.tsv \
	  --model $(HANDOFF_CHECK)/$(1)_$(corner)_model.tsv \
	  --flat-func $(HANDOFF_CHECK)/$(1)_$(corner)_func.log --flat-shift $(HANDOFF_CHECK)/$(1)_$(corner)_shift.log \
	  --signoff $(HANDOFF_SIGNOFF)/$(SIGNOFF_NAME_$(1)) --manifest $(HANDOFF)/$(1)/manifest.tsv --clocks $(HANDOFF_CLOCKS_$(1)) \
	  --named $(call handoff_quoted,$(HANDOFF_OUTPUTS_$(1)) $(HANDOFF_INPUTS_$(1))) \
	  --tolerance $(HANDOFF_SIGNOFF_TOLERANCE) --optimism $(HANDOFF_OPTIMISM))
	)
endef

handoff-check-slice: handoff-timer-liberty
	@rm -f $(HANDOFF_CHECK)/rxs_slice_*
	$(call handoff_level_checks,rxs_slice,$(HANDOFF_SLICE_FILES),east)
	$(call handoff_check_step,rxs_slice_gds,$(PYTHON_EXE) scripts/handoff_check.py gds --level rxs_slice \
	  --gds $(HANDOFF_SLICE)/rxs_slice.gds --size $(call handoff_lef_size,$(HANDOFF_SLICE)/rxs_slice.lef) \
	  --empty fakeram7_64x256=6)

handoff-check-top: handoff-timer-liberty
	@rm -f $(HANDOFF_CHECK)/rxs_top_*
	$(call handoff_level_checks,rxs_top,$(HANDOFF_TOP_FILES),bottom top)
	$(call handoff_check_step,rxs_top_gds,$(PYTHON_EXE) scripts/handoff_check.py gds --level rxs_top \
	  --gds $(HANDOFF_TOP)/rxs_top.gds --size $(call handoff_lef_size,$(HANDOFF_TOP)/rxs_top.lef) \
	  --instances rxs_slice=8 supply_sensor=1 \
	  --merged rxs_slice=$(HANDOFF_SLICE)/rxs_slice.gds supply_sensor=$(HANDOFF_SENSOR)/supply_sensor.gds)

handoff-check-sensor:
	@rm -f $(HANDOFF_CHECK)/supply_sensor_*
	$(call handoff_check_step,supply_sensor_manifest,$(PYTHON_EXE) scripts/handoff_manifest.py verify \
	  --level supply_sensor --dir $(HANDOFF_SENSOR) --root $(PROJECT_DIR) --expect $(HANDOFF_SENSOR_FILES))
	$(call handoff_check_step,supply_sensor_gds,$(PYTHON_EXE) scripts/handoff_check.py gds --level supply_sensor \
	  --gds $(HANDOFF_SENSOR)/supply_sensor.gds --size $(call handoff_lef_size,$(HANDOFF_SENSOR)/supply_sensor.lef) \
	  --merged supply_sensor=$(SENSOR_GDS))

# Passed and failed checks of every log, and an exit of 1 unless all passed
handoff-check:
	@$(QUEUE_COUNT) --top rxs_top $(HANDOFF_TOP)/rxs_top.v
	@$(QUEUE_COUNT) --top rxs_slice $(HANDOFF_SLICE)/rxs_slice.v
	$(MAKE) --no-print-directory handoff-check-slice
	$(MAKE) --no-print-directory handoff-check-top
	$(MAKE) --no-print-directory handoff-check-sensor
	@cat $(HANDOFF_CHECK)/*.log | grep "^CHECK " > $(HANDOFF_CHECK)/summary.txt || true
	@grep " FAIL " $(HANDOFF_CHECK)/summary.txt || true
	@awk '{ lines++; if ($$3 == "PASS") passed++ } \
	  END { printf "handoff-check: %d passed, %d failed\n", passed, lines - passed; exit (lines == 0 || passed < lines) }' \
	  $(HANDOFF_CHECK)/summary.txt

# ----------------------------------------------------------------------------
# Each check on a bad input
# ----------------------------------------------------------------------------

# A copy of the slice and sensor views with one fault for each check, timed
# by the same targets. Every check listed must fail on it.
HANDOFF_FAULT  = $(HANDOFF)/fault
HANDOFF_FAULTS = $(PYTHON_EXE) scripts/handoff_faults.py

HANDOFF_FAULT_CHECKS := rxs_slice.manifest rxs_slice.pin_order rxs_slice.spef.ss rxs_slice.ss.lef.pins \
  rxs_slice.ss.lef.obstructions rxs_slice.ss.model.max.arcs rxs_slice.ss.model.max.optimism \
  rxs_slice.tt.liberty.pins rxs_slice_ff_model.session rxs_slice.ss.func.worst_max \
  rxs_slice.tt.shift.sdc.standalone rxs_slice_gds.run rxs_slice.netlist.ports supply_sensor.manifest \
  supply_sensor.gds.outline supply_sensor.gds.supply_sensor.merged supply_sensor.gds.rxs_slice

handoff-check-fault:
	@rm -rf $(HANDOFF_FAULT)
	@mkdir -p $(HANDOFF_FAULT)/rxs_slice $(HANDOFF_FAULT)/supply_sensor $(HANDOFF_FAULT)/logs
	@cp -r $(HANDOFF_LOGS)/rxs_slice $(HANDOFF_FAULT)/logs/
	@for file in $(abspath $(HANDOFF_SLICE))/*; do ln -s $$file $(HANDOFF_FAULT)/rxs_slice/; done
	@for file in $(abspath $(HANDOFF_SENSOR))/*; do ln -s $$file $(HANDOFF_FAULT)/supply_sensor/; done
	@cd $(HANDOFF_FAULT)/rxs_slice && rm manifest.tsv rxs_slice.lef rxs_slice_ss.lib rxs_slice_tt.lib \
	  rxs_slice_ff.lib rxs_slice_func_ss.sdc rxs_slice_shift_tt.sdc pin_order.csv rxs_slice.spef rxs_slice.gds
	@rm $(HANDOFF_FAULT)/supply_sensor/manifest.tsv $(HANDOFF_FAULT)/supply_sensor/supply_sensor.gds
	@cp $(HANDOFF_SLICE)/manifest.tsv $(HANDOFF_FAULT)/rxs_slice/
	@cp $(HANDOFF_SENSOR)/manifest.tsv $(HANDOFF_FAULT)/supply_sensor/
	$(HANDOFF_FAULTS) lef $(HANDOFF_SLICE)/rxs_slice.lef $(HANDOFF_FAULT)/rxs_slice/rxs_slice.lef \
	  --pin 'rec_data[7]' --layer M3
	$(HANDOFF_FAULTS) arcs $(HANDOFF_SLICE)/rxs_slice_ss.lib $(HANDOFF_FAULT)/rxs_slice/arcs.lib --pin rec_valid
	$(HANDOFF_FAULTS) scale $(HANDOFF_FAULT)/rxs_slice/arcs.lib $(HANDOFF_FAULT)/rxs_slice/rxs_slice_ss.lib \
	  --pin reg_ack
	@rm $(HANDOFF_FAULT)/rxs_slice/arcs.lib
	$(HANDOFF_FAULTS) rename $(HANDOFF_SLICE)/rxs_slice_tt.lib $(HANDOFF_FAULT)/rxs_slice/rxs_slice_tt.lib \
	  --pin desc_valid
	$(HANDOFF_FAULTS) truncate $(HANDOFF_SLICE)/rxs_slice_ff.lib $(HANDOFF_FAULT)/rxs_slice/rxs_slice_ff.lib
	$(HANDOFF_FAULTS) reference $(HANDOFF_SLICE)/rxs_slice_func_ss.sdc $(HANDOFF_FAULT)/rxs_slice/rxs_slice_func_ss.sdc
	$(HANDOFF_FAULTS) source $(HANDOFF_SLICE)/rxs_slice_shift_tt.sdc $(HANDOFF_FAULT)/rxs_slice/rxs_slice_shift_tt.sdc
	$(HANDOFF_FAULTS) move-pin $(HANDOFF_SLICE)/pin_order.csv $(HANDOFF_FAULT)/rxs_slice/pin_order.csv \
	  --pin 'desc_tag[0]'
	$(HANDOFF_FAULTS) spef $(HANDOFF_SLICE)/rxs_slice.spef $(HANDOFF_FAULT)/rxs_slice/rxs_slice.spef
	$(HANDOFF_FAULTS) truncate $(HANDOFF_SLICE)/rxs_slice.gds $(HANDOFF_FAULT)/rxs_slice/rxs_slice.gds
	$(HANDOFF_FAULTS) gds-outside $(HANDOFF_SENSOR)/supply_sensor.gds \
	  $(HANDOFF_FAULT)/supply_sensor/supply_sensor.gds
	$(MAKE) --no-print-directory handoff-check-slice handoff-check-sensor HANDOFF=$(HANDOFF_FAULT) \
	  HANDOFF_SKIP="$(HANDOFF_SKIP)" > $(HANDOFF_FAULT)/check.log 2>&1 || true
	$(HANDOFF_FAULTS) port $(HANDOFF_SLICE)/rxs_slice.v $(HANDOFF_FAULT)/rxs_slice_port.v --pin credit_return
	@$(PYTHON_EXE) scripts/handoff_check.py ports --level rxs_slice --netlist $(HANDOFF_FAULT)/rxs_slice_port.v \
	  --pins $(HANDOFF_LOGS)/rxs_slice/pins.csv --order $(HANDOFF_SLICE)/pin_order.csv --edges east \
	  > $(HANDOFF_FAULT)/check/netlist.log 2>&1 || true
	@$(PYTHON_EXE) scripts/handoff_check.py gds --level supply_sensor --gds $(HANDOFF_SENSOR)/supply_sensor.gds \
	  --size 20 20 --instances rxs_slice=8 > $(HANDOFF_FAULT)/check/blocks.log 2>&1 || true
	@cat $(HANDOFF_FAULT)/check/*.log | grep "^CHECK " > $(HANDOFF_FAULT)/check/summary.txt || true
	@missed=0; \
	for name in $(HANDOFF_FAULT_CHECKS); do \
	  if grep -qF "CHECK $$name FAIL" $(HANDOFF_FAULT)/check/summary.txt; then echo "fault found: $$name"; \
	  else echo "fault missed: $$name"; missed=1; fi; \
	done; exit $$missed
