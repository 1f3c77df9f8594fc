# ============================================================================
# Makefile : Khatanga-RXS build, checks and hand-off views
# ============================================================================

SHELL       := /bin/bash
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
export FLOW_HOME

.DEFAULT_GOAL := help

# ---------------------------------------------------------------- product
# Release 1.0 (rxs, 48 queues a slice) or the derivative (rxs512, 64 queues
# a slice). Both are built from the same sources and scripts. Each has its
# own design files, sign-off configurations and build folder, and the
# derivative's design files set the queue count with one define.
PRODUCT        ?= rxs
SLICE_NAME     := $(PRODUCT)_slice
TOP_NAME       := $(PRODUCT)_top
SLICE_DESIGN   := designs/$(SLICE_NAME).json
TOP_DESIGN     := designs/$(TOP_NAME).json
BUILD          := $(if $(filter rxs,$(PRODUCT)),build,build/$(PRODUCT))

ifeq ($(wildcard $(SLICE_DESIGN) $(TOP_DESIGN)),)
$(error product $(PRODUCT) has no design files $(SLICE_DESIGN) and $(TOP_DESIGN))
endif

# The queue count that every bench and check of the product must find
PRODUCT_QUEUES := $(shell $(PYTHON_EXE) scripts/design_info.py $(TOP_DESIGN) product-queues)
ifeq ($(PRODUCT_QUEUES),)
$(error $(TOP_DESIGN) gives no queue count)
endif

# Each level's constraints, in the order that its design file lists them.
# Stages that read one SDC get a list of several joined in the build.
level_sdc_files = $(shell $(PYTHON_EXE) scripts/design_info.py $(1) sdc)
level_sdc       = $(if $(word 2,$(1)),$(BUILD)/constraints/$(2).sdc,$(1))
SLICE_SDC_FILES := $(call level_sdc_files,$(SLICE_DESIGN))
TOP_SDC_FILES   := $(call level_sdc_files,$(TOP_DESIGN))
SLICE_SDC_LOCAL := $(call level_sdc,$(SLICE_SDC_FILES),rxs_slice)
TOP_SDC_LOCAL   := $(call level_sdc,$(TOP_SDC_FILES),rxs_top)
ifeq ($(SLICE_SDC_FILES)$(TOP_SDC_FILES),)
$(error $(SLICE_DESIGN) or $(TOP_DESIGN) names no constraints)
endif
$(if $(word 2,$(SLICE_SDC_FILES)),$(shell $(PYTHON_EXE) scripts/design_info.py $(SLICE_DESIGN) sdc-join --out $(SLICE_SDC_LOCAL)))
$(if $(word 2,$(TOP_SDC_FILES)),$(shell $(PYTHON_EXE) scripts/design_info.py $(TOP_DESIGN) sdc-join --out $(TOP_SDC_LOCAL)))
SLICE_SDC := $(CURDIR)/$(SLICE_SDC_LOCAL)
TOP_SDC   := $(CURDIR)/$(TOP_SDC_LOCAL)

include tools/synth.mk
include tools/flow_top.mk
include views/views.mk
include tools/ci.mk
include model/model.mk
include tools/checks.mk
include tools/bench.mk
include tools/targets.mk
include tools/handoff.mk

# ---------------------------------------------------------------- entry points
.PHONY: help synth place ci ci-function ci-early ci-derivative queue-count-synth signoff signoff-rxs512 handoff \
  handoff-rxs512 config-drift config-drift-fault

help:
	@echo "make ci             checks of every landing (bench, mutants, slice placement, equivalence, early sign-off)"
	@echo "make synth          synthesis of both levels"
	@echo "make place          floorplan and placement of both levels"
	@echo "make model          protocol models (outside CI)"
	@echo "make signoff        release 1.0 from a clean checkout to GDS, and its release sign-off runs"
	@echo "make signoff-rxs512 the 512-queue derivative to GDS, and its sign-off runs"
	@echo "make handoff        release 1.0 to GDS, and the hand-off views in build/handoff"
	@echo "make images         copies the product's layout pictures into doc/images"
	@echo "Add PRODUCT=rxs512 to a target of one stage or check to run it on the derivative."

synth: synth-slice synth-top

place: place-slice place-top

# ---------------------------------------------------------------- landing checks
SIGNOFF_JOBS ?= 8

# The derivative's bench and synthesis run too, and its layout stays out
ci:
	$(MAKE) synth
	$(MAKE) ci-function
	$(MAKE) ci-place-slice
	$(MAKE) check-floorplan-slice-gp
	$(MAKE) equivalence-slice-placed
	$(MAKE) ci-early
	$(MAKE) config-drift
	$(MAKE) PRODUCT=rxs512 ci-derivative

ci-function:
	signoff run signoff/$(TOP_NAME).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-$(TOP_NAME)
	signoff run signoff/$(SLICE_NAME).toml --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(SLICE_NAME)

ci-early: ci-def-slice
	signoff run signoff/$(SLICE_NAME).toml --early $(BUILD)/ci/rxs_slice_gp.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-early-$(SLICE_NAME)
	signoff run signoff/$(TOP_NAME).toml --early $(SYNTH_DIR)/rxs_top/synth.v -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-early-$(TOP_NAME)

ci-derivative:
	$(MAKE) synth
	$(MAKE) queue-count-synth
	signoff run signoff/$(TOP_NAME).toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(TOP_NAME)
	signoff run signoff/$(SLICE_NAME).toml --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(SLICE_NAME)

# The two products' sign-off configurations may differ only in the
# product's own lines, whose budgets must equal each product's constraints
DRIFT_DIR := build/checks/config_drift
config_drift = $(PYTHON_EXE) scripts/config_drift.py
drift_budgets = --release-budgets build/targets/slice_port_budgets.csv \
  --derivative-budgets build/rxs512/targets/slice_port_budgets.csv

config-drift:
	@$(MAKE) --no-print-directory PRODUCT=rxs port-budgets
	@$(MAKE) --no-print-directory PRODUCT=rxs512 port-budgets
	$(config_drift) $(drift_budgets) --release signoff/rxs_slice.toml --derivative signoff/rxs512_slice.toml
	$(config_drift) --release signoff/rxs_top.toml --derivative signoff/rxs512_top.toml

# A shared line changed in one product's copy, and a derivative budget
# that its constraints do not hold
config-drift-fault: config-drift
	@mkdir -p $(DRIFT_DIR)
	@sed 's/driver    = "BUFx2_ASAP7_75t_R"/driver    = "BUFx4_ASAP7_75t_R"/' signoff/rxs512_slice.toml > $(DRIFT_DIR)/driver.toml
	@! $(config_drift) $(drift_budgets) --release signoff/rxs_slice.toml --derivative $(DRIFT_DIR)/driver.toml > $(DRIFT_DIR)/driver.log
	@grep -q "^drift: +driver" $(DRIFT_DIR)/driver.log && echo "fault found: port driver changed in one product"
	@sed '/name      = "desc_valid"/{n;s/input_ns  = \[0.0, [0-9.]*\]/input_ns  = [0.0, 0.999]/}' \
	  signoff/rxs512_slice.toml > $(DRIFT_DIR)/budget.toml
	@! $(config_drift) $(drift_budgets) --release signoff/rxs_slice.toml --derivative $(DRIFT_DIR)/budget.toml \
	  > $(DRIFT_DIR)/budget.log
	@grep -q "desc_valid input budget 0.999 ns, the table gives" $(DRIFT_DIR)/budget.log \
	  && echo "fault found: derivative budget not in its constraints"

queue-count-synth:
	$(QUEUE_COUNT) --top rxs_slice $(SYNTH_DIR)/rxs_slice/synth.v
	$(QUEUE_COUNT) --top rxs_top $(SYNTH_DIR)/rxs_top/synth.v

# ---------------------------------------------------------------- sign-off of every level
SIGNOFF_CHECKS := equivalence-slice-placed scan-shift-slice scan-shift-top x-check counter-carry refill-state \
                  flat-timing targets handoff-check

# Both products are signed off with the release bars
SIGNOFF_FLAGS_rxs    := --release
SIGNOFF_FLAGS_rxs512 := --release

signoff:
	$(MAKE) synth
	$(MAKE) place-slice
	$(MAKE) route-slice
	$(MAKE) views-slice
	$(MAKE) sensor-gds
	$(MAKE) place-top
	$(MAKE) route-top
	$(MAKE) handoff-views
	status=0; \
	signoff run signoff/$(SLICE_NAME).toml $(SIGNOFF_FLAGS_$(PRODUCT)) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/$(TOP_NAME).toml $(SIGNOFF_FLAGS_$(PRODUCT)) -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

signoff-rxs512:
	$(MAKE) PRODUCT=rxs512 signoff

handoff-rxs512:
	$(MAKE) PRODUCT=rxs512 handoff
