# ============================================================================
# checks.mk : equivalence, scan shift and unknown-value checks
# ============================================================================

CHECKS_DIR     ?= build/checks

.PHONY: placed-netlist-slice eqcheck-slice-placed eqcheck-slice-placed-fault cell-models \
        scan-shift-slice scan-shift-top scan-shift-slice-fault x-check x-check-slice-placed x-check-fault \
        check-faults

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
# Scan shift through every chain
# ----------------------------------------------------------------------------

# The kit models only the RVT cells, so each other threshold gets a renamed copy
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MODELS_DIR  := $(CHECKS_DIR)/cells
VT_SUFFIX   := $(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(SYNTH_VT))))

cell-models:
	@mkdir -p $(MODELS_DIR)
	@for model in $(KIT_VERILOG)/asap7sc7p5t_*.v; do \
	  for suffix in $(VT_SUFFIX); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" $$model > $(MODELS_DIR)/$$(basename $$model .v)_$$suffix.v; \
	  done; \
	done

SCAN_DIR     := $(CHECKS_DIR)/scan
SHIFT_MARGIN ?= 128
SHIFT_SIM     = poppy sim -nospecify --threads 4 --build-threads 4 --top scan_shift_tb \
  $(MODELS_DIR)/*.v views/fakeram7_64x256.sv

# Every input but the clock, the enables and the reset is held at 0
SLICE_TRACE = $(PYTHON_EXE) scripts/scan_chains.py --top rxs_slice --liberty $(SYNTH_LIBERTY) \
  --chain scan_in scan_out --clock clk --high rst_n scan_en test_mode --margin $(SHIFT_MARGIN)

scan-shift-slice: placed-netlist-slice cell-models
	@mkdir -p $(SCAN_DIR)/rxs_slice
	@$(SLICE_TRACE) $(PLACED_NETLIST) --report $(SCAN_DIR)/rxs_slice/chains.json \
	  --testbench $(SCAN_DIR)/rxs_slice/scan_shift_tb.sv
	@echo "shift simulation of the placed slice, log in $(SCAN_DIR)/rxs_slice/shift.log"
	@$(SHIFT_SIM) $(SCAN_DIR)/rxs_slice/scan_shift_tb.sv $(PLACED_NETLIST) \
	  > $(SCAN_DIR)/rxs_slice/shift.log 2>&1; status=$$?; \
	grep -E "^chain|ERROR" $(SCAN_DIR)/rxs_slice/shift.log; \
	grep -q "^scan shift done" $(SCAN_DIR)/rxs_slice/shift.log || status=1; \
	exit $$status

# Chains 0 to 7 run through the slices, which the top's netlist holds as
# black boxes, so the top needs its netlist and the slices' together.
scan-shift-top:
	@echo "scan-shift-top: no netlist of rxs_top joined with the placed slices holds chains 0 to 11 yet"
	@exit 1

# A chain cut in its middle must fail both the tracer and the simulation
scan-shift-slice-fault: scan-shift-slice
	@mkdir -p $(SCAN_DIR)/rxs_slice_fault
	@$(PYTHON_EXE) scripts/break_chain.py $(SCAN_DIR)/rxs_slice/chains.json $(PLACED_NETLIST) \
	  $(SCAN_DIR)/rxs_slice_fault/placed.v
	@if $(SLICE_TRACE) $(SCAN_DIR)/rxs_slice_fault/placed.v --report $(SCAN_DIR)/rxs_slice_fault/chains.json \
	  --testbench $(SCAN_DIR)/rxs_slice_fault/unused_tb.sv; then \
	  echo "fault missed by the tracer"; exit 1; fi
	@if $(SHIFT_SIM) $(SCAN_DIR)/rxs_slice/scan_shift_tb.sv $(SCAN_DIR)/rxs_slice_fault/placed.v \
	  > $(SCAN_DIR)/rxs_slice_fault/shift.log 2>&1; then \
	  echo "fault missed by the simulation"; exit 1; fi
	@grep -E "^chain|ERROR" $(SCAN_DIR)/rxs_slice_fault/shift.log
	@echo "fault found: tracer and simulation failed as they should"

# ----------------------------------------------------------------------------
# No unknown output of the RTL top after reset
# ----------------------------------------------------------------------------

X_DIR       := $(CHECKS_DIR)/x_check
X_TOP_RTL   := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/rxs_top.json"))["files"]))')
X_SLICE_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/rxs_slice.json"))["files"]))')
X_ICG        = $(wildcard $(MODELS_DIR)/asap7sc7p5t_SEQ_*_R.v)
X_TOP_FILES  = tests/x_check_sensor_pkg.sv views/supply_sensor.sv views/fakeram7_64x256.sv $(X_ICG)
X_SIM        = poppy sim -nospecify --threads 4 --build-threads 4

# Passes only on exit 0 with the closing line printed
define x_run
	$(X_SIM) --top $(1) $(2) > $(3) 2>&1; status=$$?; \
	grep -E "^x-check|is unknown|ERROR" $(3) | head -20; \
	grep -q "^x-check:" $(3) || status=1
endef

x-check: cell-models
	@mkdir -p $(X_DIR)
	@echo "unknown-value check of rxs_top, log in $(X_DIR)/rxs_top.log"
	@$(call x_run,x_check_tb,$(X_TOP_FILES) $(X_TOP_RTL) tests/x_check_tb.sv,$(X_DIR)/rxs_top.log); \
	exit $$status

x-check-slice-placed: placed-netlist-slice cell-models
	@mkdir -p $(X_DIR)
	@echo "unknown-value check of the placed slice, log in $(X_DIR)/rxs_slice_placed.log"
	@$(call x_run,x_check_slice_tb,rtl/rxs_pkg.sv $(PLACED_NETLIST) $(MODELS_DIR)/*.v \
	  views/fakeram7_64x256.sv tests/x_check_slice_tb.sv,$(X_DIR)/rxs_slice_placed.log); \
	exit $$status

# RTL copies leave s_axi_bvalid of the top and the queue enables of the slice
# without their reset values, and each check must report them
X_FAULT_DIR := $(X_DIR)_fault

x-check-fault: cell-models
	@rm -rf $(X_FAULT_DIR); mkdir -p $(X_FAULT_DIR)/rtl
	@cp $(sort $(X_TOP_RTL) $(X_SLICE_RTL)) $(X_FAULT_DIR)/rtl/
	@$(PYTHON_EXE) scripts/drop_reset.py rtl/rxs_top_axi.sv $(X_FAULT_DIR)/rtl/rxs_top_axi.sv s_axi_bvalid
	@$(call x_run,x_check_tb,$(X_TOP_FILES) $(addprefix $(X_FAULT_DIR)/,$(X_TOP_RTL)) tests/x_check_tb.sv,$(X_FAULT_DIR)/rxs_top.log); \
	if [ $$status -eq 0 ] || ! grep -q "s_axi_bvalid.* is unknown" $(X_FAULT_DIR)/rxs_top.log; then \
	  echo "fault missed in rxs_top"; exit 1; fi
	@cp rtl/rxs_top_axi.sv $(X_FAULT_DIR)/rtl/
	@$(PYTHON_EXE) scripts/drop_reset.py rtl/rxs_slice_queue_state.sv $(X_FAULT_DIR)/rtl/rxs_slice_queue_state.sv 'enable_flags[q]'
	@$(call x_run,x_check_slice_tb,$(X_ICG) views/fakeram7_64x256.sv $(addprefix $(X_FAULT_DIR)/,$(X_SLICE_RTL)) \
	  tests/x_check_slice_tb.sv,$(X_FAULT_DIR)/rxs_slice.log); \
	if [ $$status -eq 0 ]; then echo "fault missed in rxs_slice"; exit 1; fi
	@echo "fault found: both checks failed as they should"

# ----------------------------------------------------------------------------
# Every check on a bad input
# ----------------------------------------------------------------------------

check-faults: eqcheck-slice-placed-fault scan-shift-slice-fault x-check-fault
