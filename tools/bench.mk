# ============================================================================
# bench.mk : testbench runs of rxs_top in Poppy
# ============================================================================

BENCH_DIR    ?= $(BUILD)/bench
# One Poppy run for each entry, as in the design files. An entry names one
# test or several joined by commas, which the bench runs in turn.
BENCH_TESTS  ?= workload pools,tail_short three_buffer refill park backpressure registers,size_change \
                core_reset,epoch_reset_order axi_reset,epoch_control_reset fabric_reset sensor_reset \
                fabric_sensor,alarm_pulse,alarm_clear
BENCH_PERIOD ?= 1.176
BENCH_SEED   ?= 1

# ----------------------------------------------------------------------------
# Files and defines of the product
# ----------------------------------------------------------------------------

# The RTL, the bench and their defines (TOP_DEFINES, from checks.mk) come
# from the product's design files, with the queue count that every bench and
# check must find. The macros and the clock gate cell take the models that
# the sign-off configuration gives.
BENCH_MODELS  := tb/sensor_stimulus_pkg.sv views/supply_sensor.sv views/fakeram7_64x256.sv \
                 tb/cells/ICGx1_ASAP7_75t_R.sv
BENCH_FILES   := $(call design_item,$(TOP_DESIGN),files) $(BENCH_MODELS) \
                 $(call design_item,$(TOP_DESIGN),bench-files)

POPPY_BENCH_AT = poppy sim $(call poppy_defines,$(1)) $(BENCH_FILES) --top rxs_tb --timescale 1ns/1ps \
  --threads 4 --seed $(BENCH_SEED)
POPPY_BENCH   := $(call POPPY_BENCH_AT,$(TOP_DEFINES))

.PHONY: sim sim-4state bench-reset-fault counter-carry counter-carry-fault
.PHONY: refill-state refill-state-fault

# ----------------------------------------------------------------------------
# Registers start at zero, as in the sign-off runs
# ----------------------------------------------------------------------------
sim:
	@mkdir -p $(BENCH_DIR)
	@failed=0; for test in $(BENCH_TESTS); do \
	  $(POPPY_BENCH) --x-initial 0 +test=$$test +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$$test.log 2>&1; status=$$?; \
	  $(call bench_result,$(BENCH_DIR)/$$test.log); \
	done; exit $$failed

# A run passes on exit 0 with BENCH PASS last and the product's queue count.
# A failed run shows its first errors, an assertion's scope among them.
define bench_result
last=$$(grep -v '^- ' $(1) | tail -n 1); \
	  queues=$$(grep -m 1 '^queues:' $(1)); \
	  printf '%-40s %-12s %s\n' $$test "$$last" "$$queues"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ "$$queues" != "$(QUEUE_LINE)" ]; then \
	    failed=1; grep -m 4 -E "^ERROR|Scope:|BENCH FAIL" $(1) | sed 's/^/  /'; \
	  fi
endef

# ----------------------------------------------------------------------------
# Four states from an unknown start
# ----------------------------------------------------------------------------
sim-4state:
	@mkdir -p $(BENCH_DIR)/4state
	@failed=0; for test in $(BENCH_TESTS); do \
	  $(POPPY_BENCH) +test=$$test +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/4state/$$test.log 2>&1; status=$$?; \
	  $(call bench_result,$(BENCH_DIR)/4state/$$test.log); \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Reset held for four cycles
# ----------------------------------------------------------------------------

# Each port gets one short pulse in its own reset test. The run must fail on
# reset_width in that port's synchronizer and in no other.
RESET_FAULT_RUNS ?= rst_n:core_reset:u_core_reset axi_rst_n:axi_reset:u_axi_reset \
                    fab_rst_n:fabric_reset:u_fab_reset sns_rst_n:sensor_reset:u_sns_reset

bench-reset-fault:
	@mkdir -p $(BENCH_DIR)/reset_fault
	@failed=0; for run in $(RESET_FAULT_RUNS); do \
	  IFS=: read port test instance <<< "$$run"; \
	  log=$(BENCH_DIR)/reset_fault/$$port.log; \
	  $(POPPY_BENCH) --x-initial 0 +test=$$test +short_reset=$$port +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; status=$$?; \
	  fired=$$(grep -c "Scope: .*\.reset_width$$" $$log); \
	  own=$$(grep -c "Scope: rxs_tb\.dut\.$$instance\.reset_width$$" $$log); \
	  if [ $$status -ne 0 ] && [ $$own -ge 1 ] && [ $$own -eq $$fired ]; then \
	    printf '%-10s fault found: %s.reset_width failed\n' $$port $$instance; \
	  else \
	    printf '%-10s fault missed: exit %d, %d of %d failures in %s\n' $$port $$status $$own $$fired $$instance; \
	    failed=1; \
	  fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Counter carries
# ----------------------------------------------------------------------------

# The slice's defines, with the queue count of its bench
COUNTER_DIR   := $(BENCH_DIR)/counter_carry
COUNTER_FILES := rtl/rxs_pkg.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/rxs_clock_gate.sv
COUNTER_SIM_AT = poppy sim $(call poppy_defines,$(1)) --threads 4 --top counter_carry_tb
COUNTER_SIM   := $(call COUNTER_SIM_AT,$(SLICE_DEFINES))

counter-carry:
	@mkdir -p $(COUNTER_DIR)
	@$(COUNTER_SIM) $(COUNTER_FILES) rtl/rxs_slice_registers.sv tests/counter_carry_tb.sv \
	  > $(COUNTER_DIR)/counter_carry.log 2>&1; status=$$?; \
	grep -E "^ERROR|^counter carry|^queues:" $(COUNTER_DIR)/counter_carry.log | head -20; \
	grep -q "^counter carry: .* 0 errors$$" $(COUNTER_DIR)/counter_carry.log || status=1; \
	grep -qx "$(QUEUE_LINE)" $(COUNTER_DIR)/counter_carry.log || status=1; \
	exit $$status

# Bit 7 of the upper half stuck at 0 after its update must be read back wrong
counter-carry-fault:
	@mkdir -p $(COUNTER_DIR)/fault
	@$(PYTHON_EXE) scripts/stuck_bit.py rtl/rxs_slice_registers.sv $(COUNTER_DIR)/fault/rxs_slice_registers.sv \
	  count_high 7 0
	@$(COUNTER_SIM) $(COUNTER_FILES) $(COUNTER_DIR)/fault/rxs_slice_registers.sv tests/counter_carry_tb.sv \
	  > $(COUNTER_DIR)/fault/counter_carry.log 2>&1; status=$$?; \
	grep -E "^ERROR|^counter carry" $(COUNTER_DIR)/fault/counter_carry.log | head -4; \
	if [ $$status -eq 0 ] || ! grep -q "^counter carry: .* [1-9][0-9]* errors$$" $(COUNTER_DIR)/fault/counter_carry.log; then \
	  echo "fault missed: counters read as expected"; exit 1; fi
	@echo "fault found: counter carry failed as it should"

# ----------------------------------------------------------------------------
# Refill requests and responses of every queue
# ----------------------------------------------------------------------------

# The queue state with the refill unit that turns its candidates into
# requests, on the slice's defines
REFILL_DIR   := $(BENCH_DIR)/refill_state
REFILL_FILES := rtl/rxs_pkg.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/rxs_clock_gate.sv rtl/rxs_slice_refill.sv
REFILL_SIM   := poppy sim $(call poppy_defines,$(SLICE_DEFINES)) --threads 4 --top refill_state_tb

refill-state:
	@mkdir -p $(REFILL_DIR)
	@$(REFILL_SIM) $(REFILL_FILES) rtl/rxs_slice_queue_state.sv tests/refill_state_tb.sv \
	  > $(REFILL_DIR)/refill_state.log 2>&1; status=$$?; \
	grep -E "^ERROR|^refill state|^queues:" $(REFILL_DIR)/refill_state.log | head -20; \
	grep -q "^refill state: .* 0 errors$$" $(REFILL_DIR)/refill_state.log || status=1; \
	grep -qx "$(QUEUE_LINE)" $(REFILL_DIR)/refill_state.log || status=1; \
	exit $$status

# Each fault is planted in its own copy of the queue state, and the run
# must fail on it. The outstanding small pool is read as set in the low
# flag of one queue only. That queue is 59 on the derivative and the last
# queue, 47, on release 1.0, which has no queue 59.
REFILL_FAULT_QUEUE := $(if $(filter rxs,$(PRODUCT)),47,59)

# Name, the assignment, its term and the replacement
define refill_fault
log=$(REFILL_DIR)/fault/$(1)/refill_state.log; \
	mkdir -p $(REFILL_DIR)/fault/$(1); \
	$(PYTHON_EXE) scripts/stuck_term.py rtl/rxs_slice_queue_state.sv \
	  $(REFILL_DIR)/fault/$(1)/rxs_slice_queue_state.sv "$(2)" "$(3)" "$(4)" || exit 1; \
	$(REFILL_SIM) $(REFILL_FILES) $(REFILL_DIR)/fault/$(1)/rxs_slice_queue_state.sv tests/refill_state_tb.sv \
	  > $$log 2>&1; status=$$?; \
	grep -E "^ERROR|^refill state" $$log | head -3; \
	if [ $$status -ne 0 ] && grep -q "^refill state: .* [1-9][0-9]* errors$$" $$log; then \
	  echo "fault found: $(1) failed refill state as it should"; \
	else \
	  echo "fault missed: $(1) left refill state passing (exit $$status)"; failed=1; \
	fi
endef

refill-state-fault:
	@failed=0; \
	$(call refill_fault,outstanding_low,low_of_queue = low_of_queue ||,outstanding[q][p],(outstanding[q][p] | (q == $(REFILL_FAULT_QUEUE) && p == 0))); \
	$(call refill_fault,response_outstanding,response_outstanding = response_outstanding |,response_outstanding | outstanding[q][p],1'b1); \
	exit $$failed
