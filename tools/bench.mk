# ============================================================================
# bench.mk : testbench runs of rxs_top in Poppy
# ============================================================================

BENCH_DIR    ?= build/bench
BENCH_FILES  ?= tb/rxs_tb.f
BENCH_TESTS  ?= workload pools three_buffer refill park backpressure registers \
                core_reset axi_reset fabric_reset sensor_reset fabric_sensor
BENCH_PERIOD ?= 1.176
BENCH_SEED   ?= 1

POPPY_BENCH  := poppy sim -f $(BENCH_FILES) --top rxs_tb --timescale 1ns/1ps --threads 4 --seed $(BENCH_SEED)

.PHONY: sim sim-4state

# ----------------------------------------------------------------------------
# Registers start at zero, as in the sign-off runs
# ----------------------------------------------------------------------------
sim:
	@mkdir -p $(BENCH_DIR)
	@failed=0; for test in $(BENCH_TESTS); do \
	  $(POPPY_BENCH) --x-initial 0 +test=$$test +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$$test.log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -n 1); \
	  printf '%-14s %s\n' $$test "$$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Four states from an unknown start
# ----------------------------------------------------------------------------
sim-4state:
	@mkdir -p $(BENCH_DIR)/4state
	@failed=0; for test in $(BENCH_TESTS); do \
	  $(POPPY_BENCH) +test=$$test +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/4state/$$test.log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/4state/$$test.log | tail -n 1); \
	  printf '%-14s %s\n' $$test "$$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; exit $$failed
