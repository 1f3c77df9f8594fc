# ============================================================================
# checks.mk : equivalence, scan shift and unknown-value checks
# ============================================================================

CHECKS_DIR     ?= build/checks

.PHONY: placed-netlist-slice eqcheck-slice-placed eqcheck-slice-placed-fault check-faults

# ----------------------------------------------------------------------------
# Placed slice netlist
# ----------------------------------------------------------------------------

PLACED_DB      ?= $(SLICE_RESULTS)/3_3_place_gp.odb
PLACED_NETLIST := $(CHECKS_DIR)/rxs_slice/placed.v

placed-netlist-slice: $(SYNTH_DIR)/rxs_slice/synth.v ci-place-slice
	@mkdir -p $(dir $(PLACED_NETLIST))
	@NETLIST_DB=$(abspath $(PLACED_DB)) NETLIST_OUT=$(abspath $(PLACED_NETLIST)) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) scripts/write_netlist.tcl \
	  > $(CHECKS_DIR)/rxs_slice/write_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/rxs_slice/write_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the placed slice with the RTL
# ----------------------------------------------------------------------------

# Functional mode only: scan_en and test_mode are held at 0 and scan_out,
# which the RTL ties low, is left out of both designs.
PLACED_EQ_BUDGET_S ?= 300
PLACED_EQ = EQ_LIBERTY="$(strip $(SYNTH_LIBERTY))" EQ_RTL="$(SYNTH_RTL)" EQ_CLOCKS=clk \
  EQ_HOLD="scan_en test_mode" EQ_SCAN_OUT=scan_out EQ_BUDGET_S=$(PLACED_EQ_BUDGET_S) \
  tools/eqcheck_scan.sh rxs_slice

eqcheck-slice-placed: placed-netlist-slice
	@echo "equivalence of the placed slice with the RTL, log in $(CHECKS_DIR)/rxs_slice/eq/eqcheck.log"
	@$(PLACED_EQ) $(CHECKS_DIR)/rxs_slice/eq $(PLACED_NETLIST) $(SYNTH_DIR)/rxs_slice/stages

# One AND gate turned into an OR must end as not equivalent (exit 1)
eqcheck-slice-placed-fault: placed-netlist-slice
	@mkdir -p $(CHECKS_DIR)/rxs_slice/fault
	@$(PYTHON_EXE) scripts/swap_cell.py $(PLACED_NETLIST) $(CHECKS_DIR)/rxs_slice/fault/placed.v \
	  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
	@status=0; \
	$(PLACED_EQ) $(CHECKS_DIR)/rxs_slice/eq_fault $(CHECKS_DIR)/rxs_slice/fault/placed.v \
	  $(SYNTH_DIR)/rxs_slice/stages || status=$$?; \
	if [ $$status -eq 1 ]; then echo "fault found: equivalence failed as it should"; \
	else echo "fault missed: equivalence exit $$status, 1 expected"; exit 1; fi

# ----------------------------------------------------------------------------
# Every check on a bad input
# ----------------------------------------------------------------------------

check-faults: eqcheck-slice-placed-fault
