# ============================================================================
# targets.mk : flat timing and targets outside sign-off
# ============================================================================

TARGETS_DIR ?= $(PROJECT_DIR)/$(BUILD)/targets
TIMING_DIR  := $(TARGETS_DIR)/timing

.PHONY: flat-timing flat-timing-fault targets targets-layout targets-netlist targets-clocks targets-bench \
  targets-faults targets-layout-fault targets-netlist-fault targets-clocks-fault targets-bench-fault

# ----------------------------------------------------------------------------
# Inputs of both levels
# ----------------------------------------------------------------------------

TARGET_SLICE_DIR    ?= $(SLICE_WORK)/final
TARGET_SLICE_NETLIST = $(TARGET_SLICE_DIR)/rxs_slice.v
TARGET_SLICE_SPEF    = $(TARGETS_DIR)/parasitics/rxs_slice.spef
TARGET_SLICE_DEF     = $(TARGET_SLICE_DIR)/rxs_slice.def
TARGET_SLICE_VIEWS  ?= $(SLICE_WORK)/views

# The routed top once its final files exist, else the furthest placed
# database of its flow, whose netlist and estimated parasitics are written
# into a copy here.
TARGET_TOP_FINAL ?= $(TOP_WORK)/final
TOP_STAGES       := 3_place 4_cts 5_1_grt 5_2_route 6_final
ifneq ($(wildcard $(TARGET_TOP_FINAL)/rxs_top.def),)
TARGET_TOP_ROUTED  := 1
TARGET_TOP_NETLIST := $(TARGET_TOP_FINAL)/rxs_top.v
TARGET_TOP_SPEF    := $(TARGETS_DIR)/parasitics/rxs_top.spef
TARGET_TOP_DEF     := $(TARGET_TOP_FINAL)/rxs_top.def
TARGET_TOP_FILES   := $(wildcard $(TARGET_TOP_NETLIST)) $(TARGET_TOP_SPEF)
else
TARGET_TOP_ROUTED  := 0
TARGET_TOP_DB      := $(lastword $(wildcard $(foreach stage,$(TOP_STAGES),$(TOP_WORK)/results/asap7/rxs_top/base/$(stage).odb)))
TARGET_TOP_NETLIST := $(TARGETS_DIR)/top/rxs_top.v
TARGET_TOP_SPEF    := $(TARGETS_DIR)/top/rxs_top.spef
TARGET_TOP_DEF     := $(TARGETS_DIR)/top/rxs_top.def
TARGET_TOP_FILES   := $(TARGET_TOP_NETLIST) $(TARGET_TOP_SPEF)
endif

ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_liberty = $(foreach vt,R L SL, \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_NLDM)/fakeram7_64x256.lib

TIMING_LIBERTY_ss := $(call asap7_liberty,SS) $(PROJECT_DIR)/views/supply_sensor_ss.lib
TIMING_LIBERTY_ff := $(call asap7_liberty,FF) $(PROJECT_DIR)/views/supply_sensor_ff.lib
SLICE_VIEW_ss     := $(TARGET_SLICE_VIEWS)/rxs_slice_slow.lib
SLICE_VIEW_ff     := $(TARGET_SLICE_VIEWS)/rxs_slice_fast.lib

# ----------------------------------------------------------------------------
# Parasitics of the routed levels
# ----------------------------------------------------------------------------

# Extracted by OpenROAD from the final DEF with the kit's rules and the
# platform's cut resistances, as sign-off extracts them. The layout tool's
# own SPEF gives the cuts no resistance and read the top's clk trunk about
# 50 ps early at SS.
EXTRACT_RULES    := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
EXTRACT_CUTS     := $(FLOW_HOME)/platforms/asap7/setRC.tcl

define extract_level
	@mkdir -p $(@D)
	@echo "parasitics of $(2) from OpenROAD's extraction, log in $@.log"
	@HANDOFF_LEFS="$(1)" HANDOFF_DEF=$(2) HANDOFF_RC_RULES=$(EXTRACT_RULES) HANDOFF_RC_SETTINGS=$(EXTRACT_CUTS) \
	  HANDOFF_SPEF_OUT=$@.part $(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) \
	  $(PROJECT_DIR)/scripts/handoff_extract.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@mv $@.part $@
endef

$(TARGETS_DIR)/parasitics/rxs_slice.spef: $(TARGET_SLICE_DEF) $(PROJECT_DIR)/scripts/handoff_extract.tcl
	$(call extract_level,$(CELL_LEFS) $(ASAP7_LEF)/fakeram7_64x256.lef,$<)

$(TARGETS_DIR)/parasitics/rxs_top.spef: $(TARGET_TOP_DEF) $(PROJECT_DIR)/scripts/handoff_extract.tcl
	$(call extract_level,$(CELL_LEFS) $(RXS_SLICE_LEF) $(RXS_SENSOR_LEF),$<)

# ----------------------------------------------------------------------------
# Top netlist and parasitics before the route
# ----------------------------------------------------------------------------

# The flow may rewrite its database meanwhile, so a copy is read
$(TARGETS_DIR)/top/rxs_top.v $(TARGETS_DIR)/top/rxs_top.spef $(TARGETS_DIR)/top/rxs_top.def &: $(TARGET_TOP_DB)
	@test -n "$(TARGET_TOP_DB)" || { echo "targets: no placed database of rxs_top under $(TOP_WORK)/results"; exit 1; }
	@mkdir -p $(TARGETS_DIR)/top
	@echo "top netlist and estimated parasitics from $(TARGET_TOP_DB)"
	@cp $(TARGET_TOP_DB) $(TARGETS_DIR)/top/stage.odb
	@cd $(TARGETS_DIR)/top && ESTIMATE_DB=stage.odb ESTIMATE_LIBERTY="$(TIMING_LIBERTY_ss) $(SLICE_VIEW_ss)" \
	  ESTIMATE_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  ESTIMATE_NETLIST=rxs_top.v ESTIMATE_SPEF=rxs_top.spef ESTIMATE_DEF=rxs_top.def \
	  $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(PROJECT_DIR)/scripts/flat_timing_estimate.tcl \
	  > estimate.log 2>&1 || { tail -20 estimate.log; exit 1; }
	@echo "$(TARGET_TOP_DB)" > $(TARGETS_DIR)/top/source.txt

# ----------------------------------------------------------------------------
# Slice port budgets by pin group, from the slice constraints
# ----------------------------------------------------------------------------

SLICE_BUDGETS := $(TARGETS_DIR)/slice_port_budgets.csv

.PHONY: port-budgets
port-budgets: $(SLICE_BUDGETS)

# Written on every call and replaced only when its text changes, since the
# product's SDC can change by name as well as by content
$(SLICE_BUDGETS): $(SLICE_SDC) $(PROJECT_DIR)/scripts/port_budgets.tcl budgets-force
	@mkdir -p $(@D)
	@tclsh $(PROJECT_DIR)/scripts/port_budgets.tcl $< $@.part $(PRODUCT)
	@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi

.PHONY: budgets-force
budgets-force:

# ----------------------------------------------------------------------------
# Timing sessions: one for each level, corner and mode
# ----------------------------------------------------------------------------

TIMING_SCRIPT    := $(PROJECT_DIR)/scripts/flat_timing.tcl
TIMING_SDC_top   := $(TOP_SDC)
TIMING_SDC_slice := $(SLICE_SDC)
TIMING_MACROS    := rxs_slice fakeram7_64x256 supply_sensor

session_corner = $(word 1,$(subst _, ,$(1)))
session_mode   = $(word 2,$(subst _, ,$(1)))

# A session that stops early leaves its log without the closing line, and
# the summary fails it
define timing_session
	@mkdir -p $(TIMING_DIR)
	@echo "timing session $(1) $(2)"
	@start=$$(date +%s); \
	cd $(TIMING_DIR) && TIMING_LEVEL=$(1) TIMING_CORNER=$(call session_corner,$(2)) SIGNOFF_MODE=$(call session_mode,$(2)) \
	  TIMING_LIBERTY="$(3)" TIMING_NETLISTS="$(4)" TIMING_DESIGN=$(5) TIMING_SPEF=$(6) \
	  TIMING_BLOCK_SPEF=$(TARGET_SLICE_SPEF) TIMING_BLOCK=rxs_slice TIMING_MACROS="$(TIMING_MACROS)" TIMING_SDC=$(7) \
	  TIMING_BUDGETS=$(SLICE_BUDGETS) TIMING_PRODUCT=$(PRODUCT) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(TIMING_SCRIPT) > $@.part 2>&1; \
	echo "session seconds $$(( $$(date +%s) - start ))" >> $@.part; \
	mv $@.part $@
endef

FLAT_TIMING_INPUTS = $(TARGET_TOP_FILES) $(wildcard $(TARGET_SLICE_NETLIST)) $(TARGET_SLICE_SPEF) \
  $(TIMING_SDC_top) $(TIMING_SCRIPT) $(SLICE_BUDGETS)

$(TIMING_DIR)/flat_%.log: $(FLAT_TIMING_INPUTS)
	$(call timing_session,flat,$*,$(TIMING_LIBERTY_$(call session_corner,$*)),$(TARGET_TOP_NETLIST) $(TARGET_SLICE_NETLIST),rxs_top,$(TARGET_TOP_SPEF),$(TIMING_SDC_top))

$(TIMING_DIR)/slice_%.log: $(wildcard $(TARGET_SLICE_NETLIST)) $(TARGET_SLICE_SPEF) $(TIMING_SDC_slice) $(TIMING_SCRIPT) \
  $(SLICE_BUDGETS)
	$(call timing_session,slice,$*,$(TIMING_LIBERTY_$(call session_corner,$*)),$(TARGET_SLICE_NETLIST),rxs_slice,$(TARGET_SLICE_SPEF),$(TIMING_SDC_slice))

$(TIMING_DIR)/top_%.log: $(TARGET_TOP_FILES) $(wildcard $(SLICE_VIEW_ss) $(SLICE_VIEW_ff)) \
  $(TIMING_SDC_top) $(TIMING_SCRIPT)
	$(call timing_session,top,$*,$(TIMING_LIBERTY_$(call session_corner,$*)) $(SLICE_VIEW_$(call session_corner,$*)),$(TARGET_TOP_NETLIST),rxs_top,$(TARGET_TOP_SPEF),$(TIMING_SDC_top))

SESSIONS_FLAT  := $(foreach corner,ss ff,$(foreach mode,func shift,$(TIMING_DIR)/flat_$(corner)_$(mode).log))
SESSIONS_SLICE := $(foreach corner,ss ff,$(foreach mode,func shift,$(TIMING_DIR)/slice_$(corner)_$(mode).log))

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

TOP_SOURCE = $(if $(filter 1,$(TARGET_TOP_ROUTED)),the routed top in $(TARGET_TOP_FINAL),\
  the placed top $(TARGET_TOP_DB) with estimated parasitics)

flat-timing: $(SESSIONS_FLAT) $(SESSIONS_SLICE)
	@echo "flat-timing: $(TOP_SOURCE)"
	@$(QUEUE_COUNT) --top rxs_top $(TARGET_TOP_NETLIST)
	@$(QUEUE_COUNT) --top rxs_slice $(TARGET_SLICE_NETLIST)
	@grep -h "^budget table:" $(filter %_func.log,$^) | sort -u
	@$(PYTHON_EXE) scripts/timing_targets.py --group timing --title flat-timing $^

# ----------------------------------------------------------------------------
# Targets that the sign-off command does not measure
# ----------------------------------------------------------------------------

# Passed and failed lines of the given logs, and an exit of 1 unless every
# line passed
define tally
	@awk '/^TARGET /{ lines++; if ($$5 == "PASS") passed++ } \
	  END { printf "%s: %d passed, %d failed\n", "$(1)", passed, lines - passed; exit (lines == 0 || passed < lines) }' $(2)
endef

# A group goes on after another fails, and the whole fails at the end
targets:
	@$(QUEUE_COUNT) --top rxs_top $(TARGET_TOP_NETLIST)
	@$(QUEUE_COUNT) --top rxs_slice $(TARGET_SLICE_NETLIST)
	@status=0; \
	for group in targets-layout targets-netlist targets-clocks targets-bench; do \
	  $(MAKE) --no-print-directory $$group || status=1; \
	done; exit $$status

# ---------------------------------------------------------------- layout
ASAP7_LEF    := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS    := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_DIR   := $(TARGETS_DIR)/layout
LAYOUT_CHECK  = $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(PROJECT_DIR)/scripts/layout_targets.tcl

layout_slice = LAYOUT_LEVEL=slice LAYOUT_DEF=$(1) LAYOUT_CONFIG="$(SLICE_CONFIG_LIST)" \
  LAYOUT_LEFS="$(CELL_LEFS) $(ASAP7_LEF)/fakeram7_64x256.lef" $(LAYOUT_CHECK)
layout_top = LAYOUT_LEVEL=top LAYOUT_DEF=$(1) LAYOUT_ROUTED=$(2) \
  LAYOUT_LEFS="$(CELL_LEFS) $(RXS_SLICE_LEF) $(RXS_SENSOR_LEF)" $(LAYOUT_CHECK)

targets-layout: $(TARGET_TOP_FILES)
	@echo "targets-layout: $(TOP_SOURCE)"
	@mkdir -p $(LAYOUT_DIR)
	@$(call layout_slice,$(TARGET_SLICE_DEF)) > $(LAYOUT_DIR)/slice.log 2>&1; \
	$(call layout_top,$(TARGET_TOP_DEF),$(TARGET_TOP_ROUTED)) > $(LAYOUT_DIR)/top.log 2>&1; \
	grep -h -E "^TARGET|^  |layout_targets" $(LAYOUT_DIR)/slice.log $(LAYOUT_DIR)/top.log
	@grep -q "layout_targets: slice done" $(LAYOUT_DIR)/slice.log || echo "TARGET slice.session - complete FAIL" >> $(LAYOUT_DIR)/slice.log
	@grep -q "layout_targets: top done" $(LAYOUT_DIR)/top.log || echo "TARGET top.session - complete FAIL" >> $(LAYOUT_DIR)/top.log
	$(call tally,targets-layout,$(LAYOUT_DIR)/slice.log $(LAYOUT_DIR)/top.log)

# ---------------------------------------------------------------- netlists
NETLIST_DIR := $(TARGETS_DIR)/netlist

targets-netlist: $(TARGET_TOP_FILES)
	@mkdir -p $(NETLIST_DIR)
	@$(PYTHON_EXE) scripts/netlist_targets.py --slice $(TARGET_SLICE_NETLIST) --top $(TARGET_TOP_NETLIST) \
	  | tee $(NETLIST_DIR)/netlist.log
	$(call tally,targets-netlist,$(NETLIST_DIR)/netlist.log)

# ---------------------------------------------------------------- clocks
CLOCK_SESSIONS := $(foreach level,slice top flat,$(foreach corner,ss ff,$(TIMING_DIR)/$(level)_$(corner)_func.log))

targets-clocks: $(CLOCK_SESSIONS)
	@$(PYTHON_EXE) scripts/timing_targets.py --group clocks --title targets-clocks $^

# ---------------------------------------------------------------- bench
# The logs of the last sign-off run with the bench, or those given
BENCH_LOGS       ?=
BENCH_TARGET_DIR := $(TARGETS_DIR)/bench

targets-bench:
	@mkdir -p $(BENCH_TARGET_DIR)
	@$(PYTHON_EXE) scripts/bench_targets.py --signoff build/signoff --name $(TOP_NAME) $(BENCH_LOGS) | tee $(BENCH_TARGET_DIR)/bench.log
	$(call tally,targets-bench,$(BENCH_TARGET_DIR)/bench.log)

# ----------------------------------------------------------------------------
# Each check on a bad input
# ----------------------------------------------------------------------------

FAULT_DIR := $(TARGETS_DIR)/faults

# Expects the given target line to fail in a log
define expect_fail
	@if grep -q -E "^TARGET $(2) .* FAIL$$" $(3); then echo "fault found: $(1)"; \
	else echo "fault missed: $(1), no failing line $(2) in $(3)"; exit 1; fi
endef

fault_session = TIMING_LEVEL=flat TIMING_CORNER=ss SIGNOFF_MODE=func TIMING_LIBERTY="$(TIMING_LIBERTY_ss)" \
  TIMING_NETLISTS="$(TARGET_TOP_NETLIST) $(TARGET_SLICE_NETLIST)" TIMING_DESIGN=rxs_top \
  TIMING_SPEF=$(1) TIMING_BLOCK_SPEF=$(2) TIMING_BLOCK=rxs_slice TIMING_MACROS="$(TIMING_MACROS)" \
  TIMING_SDC=$(TIMING_SDC_top) TIMING_BUDGETS=$(or $(3),$(SLICE_BUDGETS)) TIMING_PRODUCT=$(PRODUCT) \
  $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(TIMING_SCRIPT) > flat_ss_func.log 2>&1 || true

# Every capacitance of the top ten times over slows the alarm path past
# 250 ps, a slice without parasitics cannot be timed, and the other
# product's budget table is refused
flat-timing-fault: $(FLAT_TIMING_INPUTS)
	@mkdir -p $(FAULT_DIR)
	@$(PYTHON_EXE) scripts/target_faults.py capacitance $(TARGET_TOP_SPEF) $(FAULT_DIR)/rxs_top_heavy.spef --factor 10
	@mkdir -p $(FAULT_DIR)/heavy $(FAULT_DIR)/missing
	@cd $(FAULT_DIR)/heavy && $(call fault_session,$(FAULT_DIR)/rxs_top_heavy.spef,$(TARGET_SLICE_SPEF))
	@! $(PYTHON_EXE) scripts/timing_targets.py --group timing --title flat-timing-fault $(FAULT_DIR)/heavy/flat_ss_func.log \
	  > $(FAULT_DIR)/heavy/targets.txt
	$(call expect_fail,alarm path with heavy wires,flat\.ss\.func\.alarm,$(FAULT_DIR)/heavy/targets.txt)
	@cd $(FAULT_DIR)/missing && $(call fault_session,$(TARGET_TOP_SPEF),$(FAULT_DIR)/missing/rxs_slice.spef)
	@! $(PYTHON_EXE) scripts/timing_targets.py --group timing --title flat-timing-fault $(FAULT_DIR)/missing/flat_ss_func.log \
	  > $(FAULT_DIR)/missing/targets.txt
	$(call expect_fail,slice parasitics missing,flat\.ss\.func\.inputs,$(FAULT_DIR)/missing/targets.txt)
	@mkdir -p $(FAULT_DIR)/budgets
	@$(PYTHON_EXE) scripts/design_info.py designs/$(OTHER_PRODUCT)_slice.json sdc-join --out $(FAULT_DIR)/budgets/other.sdc
	@tclsh scripts/port_budgets.tcl $(FAULT_DIR)/budgets/other.sdc $(FAULT_DIR)/budgets/other.csv $(OTHER_PRODUCT)
	@cd $(FAULT_DIR)/budgets && \
	  $(call fault_session,$(TARGET_TOP_SPEF),$(TARGET_SLICE_SPEF),$(FAULT_DIR)/budgets/other.csv)
	@! $(PYTHON_EXE) scripts/timing_targets.py --group timing --title flat-timing-fault $(FAULT_DIR)/budgets/flat_ss_func.log \
	  > $(FAULT_DIR)/budgets/targets.txt
	$(call expect_fail,budget table of $(OTHER_PRODUCT),flat\.ss\.func\.budget_table,$(FAULT_DIR)/budgets/targets.txt)

# A logic cell moved into the sensor halo. Before the top is routed its
# placed DEF stands in, judged as if it were routed.
targets-layout-fault: $(TARGET_TOP_FILES)
	@mkdir -p $(FAULT_DIR)
	@$(PYTHON_EXE) scripts/target_faults.py halo $(TARGET_TOP_DEF) $(FAULT_DIR)/rxs_top_halo.def
	@$(call layout_top,$(FAULT_DIR)/rxs_top_halo.def,1) > $(FAULT_DIR)/layout_top.log 2>&1 || true
	$(call expect_fail,cell in the sensor halo,top\.cells_in_sensor_halo,$(FAULT_DIR)/layout_top.log)

# Every RVT and LVT cell of the slice turned into SLVT
targets-netlist-fault: $(TARGET_TOP_FILES)
	@mkdir -p $(FAULT_DIR)
	@$(PYTHON_EXE) scripts/target_faults.py slvt $(TARGET_SLICE_NETLIST) $(FAULT_DIR)/rxs_slice_slvt.v
	@! $(PYTHON_EXE) scripts/netlist_targets.py --slice $(FAULT_DIR)/rxs_slice_slvt.v --top $(TARGET_TOP_NETLIST) \
	  > $(FAULT_DIR)/netlist.log
	$(call expect_fail,slice netlist in SLVT,netlist\.slice\.slvt_share,$(FAULT_DIR)/netlist.log)

# The busiest leaf buffer of the slice's clock tree made a weak hold buffer,
# which clocks its flops late
targets-clocks-fault: $(wildcard $(TARGET_SLICE_NETLIST)) $(TARGET_SLICE_SPEF)
	@mkdir -p $(FAULT_DIR)/clocks
	@$(PYTHON_EXE) scripts/target_faults.py clock-leaf $(TARGET_SLICE_NETLIST) $(FAULT_DIR)/clocks/rxs_slice_leaf.v
	@cd $(FAULT_DIR)/clocks && TIMING_LEVEL=slice TIMING_CORNER=ss SIGNOFF_MODE=func TIMING_LIBERTY="$(TIMING_LIBERTY_ss)" \
	  TIMING_NETLISTS=$(FAULT_DIR)/clocks/rxs_slice_leaf.v TIMING_DESIGN=rxs_slice TIMING_SPEF=$(TARGET_SLICE_SPEF) \
	  TIMING_BLOCK=rxs_slice TIMING_MACROS="$(TIMING_MACROS)" TIMING_SDC=$(TIMING_SDC_slice) TIMING_BUDGETS=$(SLICE_BUDGETS) TIMING_PRODUCT=$(PRODUCT) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(TIMING_SCRIPT) > slice_ss_func.log 2>&1 || true
	@! $(PYTHON_EXE) scripts/timing_targets.py --group clocks --title targets-clocks-fault \
	  $(FAULT_DIR)/clocks/slice_ss_func.log > $(FAULT_DIR)/clocks/targets.txt
	$(call expect_fail,slow clock leaf,slice\.ss\.func\.skew\.clk,$(FAULT_DIR)/clocks/targets.txt)

# One bench log with a latency of 12 cycles
targets-bench-fault:
	@mkdir -p $(FAULT_DIR)
	@rm -rf $(FAULT_DIR)/bench
	@$(PYTHON_EXE) scripts/target_faults.py latency \
	  $$($(PYTHON_EXE) scripts/bench_targets.py --signoff build/signoff --name $(TOP_NAME) --show-run)/bench $(FAULT_DIR)/bench
	@! $(PYTHON_EXE) scripts/bench_targets.py $(FAULT_DIR)/bench/*.log > $(FAULT_DIR)/bench.log
	$(call expect_fail,latency of 12 cycles,bench\.latency_cycles,$(FAULT_DIR)/bench.log)

targets-faults: flat-timing-fault targets-layout-fault targets-netlist-fault targets-clocks-fault targets-bench-fault

# ----------------------------------------------------------------------------
# clk arrivals of the top's flops by tree root, at SS on the routed top
# ----------------------------------------------------------------------------

.PHONY: clock-roots
clock-roots: $(TARGET_TOP_FILES)
	@mkdir -p $(TIMING_DIR)
	@cd $(TIMING_DIR) && ROOTS_LIBERTY="$(TIMING_LIBERTY_ss) $(SLICE_VIEW_ss)" ROOTS_NETLIST=$(TARGET_TOP_NETLIST) \
	  ROOTS_SPEF=$(TARGET_TOP_SPEF) ROOTS_SDC=$(TIMING_SDC_top) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(PROJECT_DIR)/scripts/clock_roots.tcl > clock_roots.log 2>&1
	@sed -n '/^clk: /,$$p' $(TIMING_DIR)/clock_roots.log
	@grep -q "^clk: " $(TIMING_DIR)/clock_roots.log
