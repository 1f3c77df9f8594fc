# ============================================================================
# checks.mk : equivalence, scan shift and unknown-value checks
# ============================================================================

CHECKS_DIR     ?= $(BUILD)/checks

# ----------------------------------------------------------------------------
# Defines of the product
# ----------------------------------------------------------------------------

# Every simulation of the checks and of the benches (bench.mk, read after
# this file) takes the defines of the product's design files, and with them
# the queue count of their benches.
design_defines = $(sort $(call design_item,$(1),defines) $(call design_item,$(1),bench-defines))
define_names   = $(foreach define,$(1),$(firstword $(subst =, ,$(define))))
TOP_DEFINES   := $(call design_defines,$(TOP_DESIGN))
SLICE_DEFINES := $(call design_defines,$(SLICE_DESIGN))
$(foreach defines,TOP_DEFINES SLICE_DEFINES, \
  $(if $(filter-out $(words $($(defines))),$(words $(sort $(call define_names,$($(defines)))))), \
    $(error $(defines) gives one name two values: $($(defines)))))

# Poppy's option per define, and the same defines with another queue count
poppy_defines  = $(foreach define,$(1),-D $(define))
other_queues   = $(filter-out RXS_PRODUCT_QUEUES=%,$(1)) RXS_PRODUCT_QUEUES=$(2)

# The line that every simulation of the product must print
QUEUE_LINE    := queues: $(PRODUCT_QUEUES) elaborated, $(PRODUCT_QUEUES) expected

.PHONY: placed-netlist-slice equivalence-slice-placed equivalence-slice-placed-fault cell-models \
        scan-shift-slice scan-shift-top-netlists scan-shift-top scan-shift-slice-fault scan-shift-top-fault \
        x-check x-check-slice-placed x-check-fault check-faults queue-count-fault defines-header-force

# ----------------------------------------------------------------------------
# Queue count of a netlist
# ----------------------------------------------------------------------------

# The width of pause_queue gives the queues, which must be the product's
QUEUE_COUNT = $(PYTHON_EXE) scripts/queue_count.py --expect $(PRODUCT_QUEUES)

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

# The reference reads the RTL in gatesyn, which has no define option, so a
# design with defines gets them from a header read first. Release 1.0 has
# none and reads the RTL alone. Both equivalence checks of the slice take it.
EQ_HEADER        := $(BUILD)/defines/rxs_slice.svh
EQ_RTL_rxs_slice := $(strip $(if $(SYNTH_DEFINES_rxs_slice),$(EQ_HEADER)) $(SYNTH_RTL))

# Written again only when its text changes
$(EQ_HEADER): defines-header-force
	@$(PYTHON_EXE) scripts/design_info.py $(SLICE_DESIGN) header --out $@

equivalence-slice: $(filter $(EQ_HEADER),$(EQ_RTL_rxs_slice))

# Functional mode only: scan_en and test_mode are held at 0 and scan_out,
# which the RTL ties low, is left out of both designs. The reference must
# hold the product's queues too.
PLACED_EQ_BUDGET_S ?= 300
PLACED_EQ = EQ_LIBERTY="$(strip $(SYNTH_LIBERTY))" EQ_RTL="$(EQ_RTL_rxs_slice)" EQ_CLOCKS=clk \
  EQ_HOLD="scan_en test_mode" EQ_SCAN_OUT=scan_out EQ_BUDGET_S=$(PLACED_EQ_BUDGET_S) \
  EQ_QUEUES=$(PRODUCT_QUEUES) tools/eqcheck_scan.sh rxs_slice

equivalence-slice-placed: placed-netlist-slice $(filter $(EQ_HEADER),$(EQ_RTL_rxs_slice))
	@$(QUEUE_COUNT) --top rxs_slice $(PLACED_NETLIST)
	@echo "equivalence of the placed slice with the RTL, log in $(CHECKS_DIR)/rxs_slice/eq/eqcheck.log"
	@$(PLACED_EQ) $(CHECKS_DIR)/rxs_slice/eq $(PLACED_NETLIST) $(SYNTH_DIR)/rxs_slice/stages

# One AND gate turned into an OR must end as not equivalent (exit 1)
equivalence-slice-placed-fault: placed-netlist-slice $(filter $(EQ_HEADER),$(EQ_RTL_rxs_slice))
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

# The kit models only the RVT cells, so each other threshold gets a renamed
# copy. The top's repairs also place SLVT cells, which synthesis does not use.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MODELS_DIR  := $(CHECKS_DIR)/cells
MODEL_VT    := $(sort $(SYNTH_VT) SLVT)
VT_SUFFIX   := $(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(MODEL_VT))))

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
	@$(QUEUE_COUNT) --top rxs_slice $(PLACED_NETLIST)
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
# black boxes, so the tracer and the simulator read the routed slice too.
# The four clocks shift in phase from one 10 ns clock. The four-state
# simulator runs the whole top in seconds, so no two-state build is needed.
TOP_SCAN_NETLIST   := $(TOP_FINAL)/rxs_top.v
SLICE_SCAN_NETLIST := $(SLICE_FINAL)/rxs_slice.v
TOP_SCAN_LIBERTY    = $(filter-out %FAKE.lib,$(wildcard $(NLDM)/asap7sc7p5t_*VT_SS_*.lib*)) $(NLDM)/fakeram7_64x256.lib
TOP_SCAN_FILES     := tests/x_check_sensor_pkg.sv views/supply_sensor.sv
TOP_CHAINS         := 0 1 2 3 4 5 6 7 8 9 10 11
TOP_CHAIN_CLOCKS   := clk clk clk clk clk clk clk clk clk axi_clk fab_clk sns_clk

TOP_TRACE = $(PYTHON_EXE) scripts/scan_chains.py --top rxs_top --liberty $(TOP_SCAN_LIBERTY) \
  $(foreach k,$(TOP_CHAINS),--chain 'scan_in[$(k)]' 'scan_out[$(k)]') --chain-clock $(TOP_CHAIN_CLOCKS) \
  --clock clk axi_clk fab_clk sns_clk --high rst_n axi_rst_n fab_rst_n sns_rst_n scan_en test_mode \
  --margin $(SHIFT_MARGIN)

scan-shift-top-netlists:
	@for netlist in $(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST); do \
	  test -f $$netlist || { echo "$$netlist is missing: route both levels first"; exit 1; }; \
	done

scan-shift-top: scan-shift-top-netlists cell-models
	@$(QUEUE_COUNT) --top rxs_top $(TOP_SCAN_NETLIST)
	@$(QUEUE_COUNT) --top rxs_slice $(SLICE_SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/rxs_top
	@$(TOP_TRACE) $(TOP_SCAN_NETLIST) --modules $(SLICE_SCAN_NETLIST) --report $(SCAN_DIR)/rxs_top/chains.json \
	  --testbench $(SCAN_DIR)/rxs_top/scan_shift_tb.sv
	@echo "shift simulation of the routed top with its slices, log in $(SCAN_DIR)/rxs_top/shift.log"
	@$(SHIFT_SIM) $(TOP_SCAN_FILES) $(SCAN_DIR)/rxs_top/scan_shift_tb.sv $(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST) \
	  > $(SCAN_DIR)/rxs_top/shift.log 2>&1; status=$$?; \
	grep -E "^chain|ERROR" $(SCAN_DIR)/rxs_top/shift.log; \
	grep -q "^scan shift done" $(SCAN_DIR)/rxs_top/shift.log || status=1; \
	exit $$status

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

# Chain 8 is cut in the top and chain 3 in a copy of the slice that only
# u_slice3 uses, and both must fail while the other chains still pass. The
# tracer must also refuse chains 9 and 10 when given each other's clock.
TOP_FAULT_DIR    := $(SCAN_DIR)/rxs_top_fault
TOP_FAULT_CHAINS := 8 3
TOP_FAULT_CLOCKS := clk clk clk clk clk clk clk clk clk fab_clk axi_clk sns_clk

scan-shift-top-fault: scan-shift-top
	@mkdir -p $(TOP_FAULT_DIR)
	@$(PYTHON_EXE) scripts/break_chain_hier.py $(SCAN_DIR)/rxs_top/chains.json $(TOP_SCAN_NETLIST) \
	  $(TOP_FAULT_DIR)/rxs_top.v --chain $(TOP_FAULT_CHAINS) \
	  --module $(SLICE_SCAN_NETLIST) $(TOP_FAULT_DIR)/rxs_slice_cut.v
	@$(TOP_TRACE) $(TOP_FAULT_DIR)/rxs_top.v --modules $(SLICE_SCAN_NETLIST) $(TOP_FAULT_DIR)/rxs_slice_cut.v \
	  --report $(TOP_FAULT_DIR)/chains.json --testbench $(TOP_FAULT_DIR)/unused_tb.sv \
	  > $(TOP_FAULT_DIR)/trace.log 2>&1; status=$$?; \
	grep "^error" $(TOP_FAULT_DIR)/trace.log; \
	for k in $(TOP_FAULT_CHAINS); do \
	  grep -q "^error: scan_in\[$$k\]: chain breaks" $(TOP_FAULT_DIR)/trace.log || status=0; \
	done; \
	if [ $$status -ne 1 ]; then echo "fault missed by the tracer"; exit 1; fi
	@if $(SHIFT_SIM) $(TOP_SCAN_FILES) $(SCAN_DIR)/rxs_top/scan_shift_tb.sv $(TOP_FAULT_DIR)/rxs_top.v \
	  $(SLICE_SCAN_NETLIST) $(TOP_FAULT_DIR)/rxs_slice_cut.v > $(TOP_FAULT_DIR)/shift.log 2>&1; then \
	  echo "fault missed by the simulation"; exit 1; fi
	@grep -E "^chain|ERROR" $(TOP_FAULT_DIR)/shift.log
	@failed=$$(grep -c "^chain [0-9]*: .*FAIL$$" $(TOP_FAULT_DIR)/shift.log); \
	for k in $(TOP_FAULT_CHAINS); do \
	  grep -q "^chain $$k: .*FAIL$$" $(TOP_FAULT_DIR)/shift.log || failed=0; \
	done; \
	if [ $$failed -ne $(words $(TOP_FAULT_CHAINS)) ]; then echo "fault missed by the simulation"; exit 1; fi
	@$(TOP_TRACE) $(TOP_SCAN_NETLIST) --modules $(SLICE_SCAN_NETLIST) --chain-clock $(TOP_FAULT_CLOCKS) \
	  --report $(TOP_FAULT_DIR)/clocks.json --testbench $(TOP_FAULT_DIR)/unused_tb.sv \
	  > $(TOP_FAULT_DIR)/clocks.log 2>&1; status=$$?; \
	grep "^error" $(TOP_FAULT_DIR)/clocks.log; \
	for k in 9 10; do \
	  grep -q "^error: scan_in\[$$k\]: .* not clocked by" $(TOP_FAULT_DIR)/clocks.log || status=0; \
	done; \
	if [ $$status -ne 1 ]; then echo "wrong chain clocks missed by the tracer"; exit 1; fi
	@echo "fault found: tracer and simulation failed as they should"

# ----------------------------------------------------------------------------
# No unknown output of the RTL top after reset
# ----------------------------------------------------------------------------

# The RTL and the defines of the product's design files, with their benches'
# queue count
X_DIR       := $(CHECKS_DIR)/x_check
X_TOP_RTL   := $(call design_item,$(TOP_DESIGN),files)
X_SLICE_RTL := $(call design_item,$(SLICE_DESIGN),files)
X_ICG        = $(wildcard $(MODELS_DIR)/asap7sc7p5t_SEQ_*_R.v)
X_TOP_FILES  = tests/x_check_sensor_pkg.sv views/supply_sensor.sv views/fakeram7_64x256.sv $(X_ICG)
X_SIM_AT     = poppy sim $(call poppy_defines,$(1)) -nospecify --threads 4 --build-threads 4
X_TOP_SIM   := $(call X_SIM_AT,$(TOP_DEFINES))
X_SLICE_SIM := $(call X_SIM_AT,$(SLICE_DEFINES))

# Passes only on exit 0 with the product's queue count and the closing line printed
define x_run
	$(1) --top $(2) $(3) > $(4) 2>&1; status=$$?; \
	grep -E "^queues|^pause_queue|^x-check|is unknown|ERROR" $(4) | head -20; \
	grep -qx "$(QUEUE_LINE)" $(4) || status=1; \
	grep -q "^x-check:" $(4) || status=1
endef

x-check: cell-models
	@mkdir -p $(X_DIR)
	@echo "unknown-value check of rxs_top, log in $(X_DIR)/rxs_top.log"
	@$(call x_run,$(X_TOP_SIM),x_check_tb,$(X_TOP_FILES) $(X_TOP_RTL) tests/x_check_tb.sv,$(X_DIR)/rxs_top.log); \
	exit $$status

x-check-slice-placed: placed-netlist-slice cell-models
	@$(QUEUE_COUNT) --top rxs_slice $(PLACED_NETLIST)
	@mkdir -p $(X_DIR)
	@echo "unknown-value check of the placed slice, log in $(X_DIR)/rxs_slice_placed.log"
	@$(call x_run,$(X_SLICE_SIM),x_check_slice_tb,rtl/rxs_pkg.sv $(PLACED_NETLIST) $(MODELS_DIR)/*.v \
	  views/fakeram7_64x256.sv tests/x_check_slice_tb.sv,$(X_DIR)/rxs_slice_placed.log); \
	exit $$status

# RTL copies leave s_axi_bvalid of the top and the queue enables of the slice
# without their reset values, and each check must report them
X_FAULT_DIR := $(X_DIR)_fault

x-check-fault: cell-models
	@rm -rf $(X_FAULT_DIR); mkdir -p $(X_FAULT_DIR)/rtl
	@cp $(sort $(X_TOP_RTL) $(X_SLICE_RTL)) $(X_FAULT_DIR)/rtl/
	@$(PYTHON_EXE) scripts/drop_reset.py rtl/rxs_top_axi.sv $(X_FAULT_DIR)/rtl/rxs_top_axi.sv s_axi_bvalid
	@$(call x_run,$(X_TOP_SIM),x_check_tb,$(X_TOP_FILES) $(addprefix $(X_FAULT_DIR)/,$(X_TOP_RTL)) \
	  tests/x_check_tb.sv,$(X_FAULT_DIR)/rxs_top.log); \
	if [ $$status -eq 0 ] || ! grep -q "s_axi_bvalid.* is unknown" $(X_FAULT_DIR)/rxs_top.log; then \
	  echo "fault missed in rxs_top"; exit 1; fi
	@cp rtl/rxs_top_axi.sv $(X_FAULT_DIR)/rtl/
	@$(PYTHON_EXE) scripts/drop_reset.py rtl/rxs_slice_queue_state.sv $(X_FAULT_DIR)/rtl/rxs_slice_queue_state.sv 'enable_flags[q]'
	@$(call x_run,$(X_SLICE_SIM),x_check_slice_tb,$(X_ICG) views/fakeram7_64x256.sv \
	  $(addprefix $(X_FAULT_DIR)/,$(X_SLICE_RTL)) tests/x_check_slice_tb.sv,$(X_FAULT_DIR)/rxs_slice.log); \
	if [ $$status -eq 0 ]; then echo "fault missed in rxs_slice"; exit 1; fi
	@echo "fault found: both checks failed as they should"

# ----------------------------------------------------------------------------
# Every queue-count check on the other product's count
# ----------------------------------------------------------------------------

# Each check runs on the product's files and defines but expects the other
# product's queue count, and must fail on it with its queue line and without
# its closing line. The bench must not build without a count, and the
# product's synthesized netlists must fail the netlist count.
OTHER_PRODUCT    := $(if $(filter rxs,$(PRODUCT)),rxs512,rxs)
OTHER_QUEUES     := $(call design_item,designs/$(OTHER_PRODUCT)_top.json,product-queues)
QUEUE_FAULT_DIR  := $(CHECKS_DIR)/queue_count_fault
QUEUE_FAULT_LINE := queues: $(PRODUCT_QUEUES) elaborated, $(OTHER_QUEUES) expected
QUEUE_FAULT_NETLISTS := $(SYNTH_DIR)/rxs_slice/synth.v $(SYNTH_DIR)/rxs_top/synth.v
OTHER_TOP_DEFINES   := $(call other_queues,$(TOP_DEFINES),$(OTHER_QUEUES))
OTHER_SLICE_DEFINES := $(call other_queues,$(SLICE_DEFINES),$(OTHER_QUEUES))

# Name, command, the queue line that it must print (none if empty) and the
# closing line that it must not print (if given)
define queue_fault
	log=$(QUEUE_FAULT_DIR)/$(1).log; \
	$(2) > $$log 2>&1; status=$$?; seen=1; \
	if [ -z "$(3)" ]; then grep -q "^queues:" $$log && seen=0; else grep -q "$(3)" $$log || seen=0; fi; \
	if [ -n "$(4)" ] && grep -q "$(4)" $$log; then seen=0; fi; \
	if [ $$status -ne 0 ] && [ $$seen -eq 1 ]; then \
	  printf '%-22s fault found: %s\n' $(1) "$$(grep -m 1 '^queues:' $$log || \
	    echo "no build, $$(grep -m 1 -i error $$log)")"; \
	else \
	  printf '%-22s fault missed: exit %d, %s\n' $(1) $$status "$$(grep -m 1 '^queues:' $$log)"; failed=1; \
	fi
endef

queue-count-fault: cell-models
	@rm -rf $(QUEUE_FAULT_DIR); mkdir -p $(QUEUE_FAULT_DIR)
	@echo "$(PRODUCT) has $(PRODUCT_QUEUES) queues; each check expects $(OTHER_PRODUCT)'s $(OTHER_QUEUES)"
	@for netlist in $(QUEUE_FAULT_NETLISTS); do \
	  test -f $$netlist || { echo "$$netlist is missing: synthesize $(PRODUCT) first"; exit 1; }; \
	done
	@failed=0; \
	$(call queue_fault,bench,$(call POPPY_BENCH_AT,$(OTHER_TOP_DEFINES)) --x-initial 0 +test=registers \
	  +period_ns=$(BENCH_PERIOD),^$(QUEUE_FAULT_LINE)$$,^BENCH PASS); \
	$(call queue_fault,bench-without-count,$(call POPPY_BENCH_AT,$(filter-out RXS_PRODUCT_QUEUES=%,$(TOP_DEFINES))) \
	  --x-initial 0 +test=registers +period_ns=$(BENCH_PERIOD),,^BENCH PASS); \
	$(call queue_fault,x-check,$(call X_SIM_AT,$(OTHER_TOP_DEFINES)) --top x_check_tb $(X_TOP_FILES) $(X_TOP_RTL) \
	  tests/x_check_tb.sv,^$(QUEUE_FAULT_LINE)$$,^x-check:); \
	$(call queue_fault,x-check-slice,$(call X_SIM_AT,$(OTHER_SLICE_DEFINES)) --top x_check_slice_tb $(X_ICG) \
	  views/fakeram7_64x256.sv $(X_SLICE_RTL) tests/x_check_slice_tb.sv,^$(QUEUE_FAULT_LINE)$$,^x-check:); \
	$(call queue_fault,counter-carry,$(call COUNTER_SIM_AT,$(OTHER_SLICE_DEFINES)) $(COUNTER_FILES) \
	  rtl/rxs_slice_registers.sv tests/counter_carry_tb.sv,^$(QUEUE_FAULT_LINE)$$,^counter carry:); \
	for level in rxs_slice rxs_top; do \
	  $(call queue_fault,queue_count-$$level,$(PYTHON_EXE) scripts/queue_count.py --expect $(OTHER_QUEUES) \
	    --top $$level $(SYNTH_DIR)/$$level/synth.v,^queues: $(PRODUCT_QUEUES) in ,); \
	done; \
	if [ $$failed -ne 0 ]; then echo "fault missed: a queue-count check passed on the other product's count"; \
	  exit 1; fi
	@echo "fault found: every queue-count check failed on $(OTHER_QUEUES) queues as it should"

# ----------------------------------------------------------------------------
# Every check on a bad input
# ----------------------------------------------------------------------------

check-faults: equivalence-slice-placed-fault scan-shift-slice-fault scan-shift-top-fault x-check-fault \
              bench-reset-fault counter-carry-fault queue-count-fault refill-state-fault
