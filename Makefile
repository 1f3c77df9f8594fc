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

# ---------------------------------------------------------------- entry points
.PHONY: help synth place

help:
	@echo "make ci        checks of every landing (bench, mutants, slice placement, equivalence, early sign-off)"
	@echo "make synth     synthesis of both levels"
	@echo "make place     floorplan and placement of both levels"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, and the sign-off runs"

synth: synth-slice synth-top

place: place-slice place-top
