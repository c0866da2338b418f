# Bench runs on the RTL from random start states with the assertions on, in Verilator

RESET_RANDOM_DIR ?= $(BUILD)/reset_random
RESET_RANDOM_BENCH := $(RESET_RANDOM_DIR)/obj/rxf_tb
# Every bench run but the random one, which draws its own cases from +seed
RESET_RANDOM_TESTS ?= workload short saturate swap phases backpressure reset_core reset_ctl reset_both \
  conflicts forwarding
RESET_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
VERILATOR ?= verilator

# Initial reset of both domains, at the specification's minimum length in clk edges
RESET_RANDOM_EDGES ?= 4

.PHONY: reset-random-sim reset-random-selftest

# Every variable without an initial value starts at a value drawn from the run's seed
$(RESET_RANDOM_BENCH): tb/rxf_tb.sv tb/kit_cells.sv $(RTL_FILES) $(wildcard macros/*.v)
	@mkdir -p $(RESET_RANDOM_DIR)
	@command -v $(VERILATOR) > /dev/null || { echo "RESET RANDOM FAIL: $(VERILATOR) not found"; exit 1; }
	$(VERILATOR) --binary --timing -j 3 --assert --top-module rxf_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  -Mdir $(RESET_RANDOM_DIR)/obj -o rxf_tb $(filter %.sv %.v,$^) \
	  > $(RESET_RANDOM_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(RESET_RANDOM_DIR)/build.log; echo "RESET RANDOM FAIL: build failed, see $(RESET_RANDOM_DIR)/build.log"; exit 1; }

reset-random-sim: $(RESET_RANDOM_BENCH)
	scripts/run_reset_random.sh $(RESET_RANDOM_BENCH) $(RESET_RANDOM_DIR)/runs $(RESET_RANDOM_EDGES) \
	  "$(RESET_RANDOM_SEEDS)" $(RESET_RANDOM_TESTS)
	$(MAKE) --no-print-directory reset-random-selftest


# ---------------------------------------------------------------------------
# Self-test
# Without an initial reset the random state stays in the unit, and the bench must see it in
# at least one of eight seeds. From a zero start the same runs pass, so this also shows that
# the start is random. A missing bench or simulator, a run with no result and too few seeds
# must fail too.

RESET_RANDOM_SELFTEST_DIR ?= $(RESET_RANDOM_DIR)/selftest

# $(call reset_random_expect_fail,NAME,PATTERN,COMMAND) passes when COMMAND fails and prints PATTERN
define reset_random_expect_fail
	@echo "selftest $(1)"
	@if $(3) > $(RESET_RANDOM_SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "FAIL: $(1) passed on a bad input, see $(RESET_RANDOM_SELFTEST_DIR)/$(1).log"; exit 1; \
	fi
	@grep -q -e '$(2)' $(RESET_RANDOM_SELFTEST_DIR)/$(1).log || { \
	  echo "FAIL: $(1) failed without '$(2)', see $(RESET_RANDOM_SELFTEST_DIR)/$(1).log"; exit 1; }
endef

reset-random-selftest: $(RESET_RANDOM_BENCH)
	@mkdir -p $(RESET_RANDOM_SELFTEST_DIR)
	$(call reset_random_expect_fail,no_reset,^reset_core .* FAIL .*ERROR cycle,\
	  scripts/run_reset_random.sh $(RESET_RANDOM_BENCH) $(RESET_RANDOM_SELFTEST_DIR)/no_reset 0 "1 2 3 4 5 6 7 8" reset_core)
	$(call reset_random_expect_fail,missing_bench,RESET RANDOM FAIL: bench .* not found,\
	  scripts/run_reset_random.sh $(RESET_RANDOM_SELFTEST_DIR)/none $(RESET_RANDOM_SELFTEST_DIR)/missing 4 "$(RESET_RANDOM_SEEDS)" reset_core)
	$(call reset_random_expect_fail,no_result,UNPARSED,\
	  scripts/run_reset_random.sh /bin/true $(RESET_RANDOM_SELFTEST_DIR)/no_result 4 "1 2 3 4 5 6 7 8" reset_core)
	$(call reset_random_expect_fail,few_seeds,RESET RANDOM FAIL: 7 seeds given,\
	  scripts/run_reset_random.sh $(RESET_RANDOM_BENCH) $(RESET_RANDOM_SELFTEST_DIR)/few_seeds 4 "1 2 3 4 5 6 7" reset_core)
	$(call reset_random_expect_fail,missing_tool,RESET RANDOM FAIL: no-such-verilator not found,\
	  $(MAKE) --no-print-directory VERILATOR=no-such-verilator RESET_RANDOM_DIR=$(RESET_RANDOM_SELFTEST_DIR)/no_tool \
	  $(RESET_RANDOM_SELFTEST_DIR)/no_tool/obj/rxf_tb)
	@echo "reset-random selftest passed"
