# ============================================================================
# Makefile : Khatanga-RXS build, checks and hand-off views
# ============================================================================

SHELL       := /bin/bash
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
export FLOW_HOME

.DEFAULT_GOAL := help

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
.PHONY: help synth place ci ci-function ci-early signoff handoff

help:
	@echo "make ci        checks of every landing (bench, mutants, slice placement, equivalence, early sign-off)"
	@echo "make synth     synthesis of both levels"
	@echo "make place     floorplan and placement of both levels"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, and the sign-off runs"
	@echo "make handoff   every level from a clean checkout to GDS, and the hand-off views in build/handoff"

synth: synth-slice synth-top

place: place-slice place-top

# ---------------------------------------------------------------- landing checks
SIGNOFF_JOBS ?= 8

ci:
	$(MAKE) synth
	$(MAKE) ci-function
	$(MAKE) ci-place-slice
	$(MAKE) check-floorplan-slice-gp
	$(MAKE) equivalence-slice-placed
	$(MAKE) ci-early

ci-function:
	signoff run signoff/rxs_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-top
	signoff run signoff/rxs_slice.toml --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/ci-slice

ci-early: ci-def-slice
	signoff run signoff/rxs_slice.toml --early build/ci/rxs_slice_gp.def -j $(SIGNOFF_JOBS) --out build/signoff/ci-early-slice
	signoff run signoff/rxs_top.toml --early build/synth/rxs_top/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/ci-early-top

# ---------------------------------------------------------------- sign-off of every level
SIGNOFF_CHECKS := equivalence-slice-placed scan-shift-slice scan-shift-top x-check counter-carry flat-timing targets \
                  handoff-check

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
	signoff run signoff/rxs_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/rxs_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status
