# Own reports of rxf_unit: utilization, clock tree, stage balance and macro power

REPORT_DB ?= $(BUILD)/final.odb
CLOCK_DB ?= $(REPORT_DB)
STAGE_DB ?= $(REPORT_DB)
REPORT_SPEF ?=
POWER_TABLE ?= build/signoff/$(DESIGN)/power/instances.tsv
WORKLOAD_CASES ?= tests/cases/workload.txt
REPORT_DIR ?= $(BUILD)/reports

.PHONY: reports reports-selftest report-utilization report-clock report-stage report-macro-power

# Every report runs, and the target fails at the end if any of them failed
reports:
	@status=0; \
	for report in report-utilization report-clock report-stage report-macro-power; do \
	  $(MAKE) --no-print-directory $$report || status=1; \
	done; \
	exit $$status

report-utilization:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/utilization.py $(REPORT_DB) --report $(REPORT_DIR)/utilization.txt

report-clock:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/clock_report.txt
	@DATABASE=$(CLOCK_DB) SPEF=$(REPORT_SPEF) REPORT=$(REPORT_DIR)/clock_report.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(REPORT_DIR)/clock_report.log 2>&1; status=$$?; \
	cat $(REPORT_DIR)/clock_report.txt 2>/dev/null || tail -n 20 $(REPORT_DIR)/clock_report.log; \
	exit $$status

report-stage:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/stage_balance.txt
	@DATABASE=$(STAGE_DB) SPEF=$(REPORT_SPEF) REPORT=$(REPORT_DIR)/stage_balance.txt \
	  $(OPENROAD) scripts/stage_balance.tcl > $(REPORT_DIR)/stage_balance.log 2>&1; status=$$?; \
	cat $(REPORT_DIR)/stage_balance.txt 2>/dev/null || tail -n 20 $(REPORT_DIR)/stage_balance.log; \
	exit $$status

report-macro-power:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/macro_power.py $(POWER_TABLE) --cases $(WORKLOAD_CASES) --report $(REPORT_DIR)/macro_power.txt

# ---------------------------------------------------------------------------
# Self-test
# Each report must fail on a bad input, with the miss that the input was made for.
# The placed database serves the utilization and stage reports, the clock report
# needs a database with a built tree.

SELFTEST_DB ?= $(BUILD)/6_place.odb
SELFTEST_CLOCK_DB ?= $(CLOCK_DB)
SELFTEST_DIR ?= $(BUILD)/reports/selftest

# $(call expect_miss,NAME,PATTERN,COMMAND) passes when COMMAND fails and prints PATTERN
define expect_miss
	@echo "selftest $(1)"
	@if $(3) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "FAIL: $(1) passed on a bad input, see $(SELFTEST_DIR)/$(1).log"; exit 1; \
	fi
	@grep -q -e '$(2)' $(SELFTEST_DIR)/$(1).log || { \
	  echo "FAIL: $(1) failed without the miss '$(2)', see $(SELFTEST_DIR)/$(1).log"; exit 1; }
endef

reports-selftest:
	@mkdir -p $(SELFTEST_DIR)

# Utilization: SLVT limit just below the measured share
	@python3 scripts/utilization.py $(SELFTEST_DB) --report $(SELFTEST_DIR)/utilization.txt > $(SELFTEST_DIR)/utilization_good.log 2>&1 || true
	@awk '/^slvt_share/ { printf "%.4f\n", $$2 - 0.0001 }' $(SELFTEST_DIR)/utilization.txt > $(SELFTEST_DIR)/slvt_below
	@test -s $(SELFTEST_DIR)/slvt_below || { echo "FAIL: no SLVT share in $(SELFTEST_DIR)/utilization.txt"; exit 1; }
	$(call expect_miss,utilization,^FAIL: SLVT share .* is over,python3 scripts/utilization.py $(SELFTEST_DB) \
	  --slvt-max $$(cat $(SELFTEST_DIR)/slvt_below) --report $(SELFTEST_DIR)/utilization_bad.txt)

# Stage balance: pipeline 1 stage 6 and one copy of a scheduler issue register renamed
	@python3 scripts/tests/rename_instances.py $(SELFTEST_DB) $(SELFTEST_DIR)/renamed.odb \
	  '^pipe\[1\]\.u_pipe\.s6_' '^u_scheduler\.issue_b\[1\]\$$' > $(SELFTEST_DIR)/rename.log 2>&1 || \
	  { cat $(SELFTEST_DIR)/rename.log; exit 1; }
	$(call expect_miss,stage_registers,^FAIL: pipe 1 stage 6: no register,DATABASE=$(SELFTEST_DIR)/renamed.odb \
	  REPORT=$(SELFTEST_DIR)/stage_balance.txt $(OPENROAD) scripts/stage_balance.tcl)
	@grep -q '^FAIL: u_scheduler.issue_b: 1 flops of the RTL.s 2' $(SELFTEST_DIR)/stage_registers.log || \
	  { echo "FAIL: stage_balance did not miss the renamed issue_b copy"; exit 1; }

# Clock tree: skew limit just below the skew measured at the slow corner
	@CORNERS=SS DATABASE=$(SELFTEST_CLOCK_DB) REPORT=$(SELFTEST_DIR)/clock_report.txt \
	  WORK_DIR=$(SELFTEST_DIR)/clock $(OPENROAD) scripts/clock_report.tcl > $(SELFTEST_DIR)/clock_good.log 2>&1 || true
	@awk '$$1 == "figures" && $$2 == "SS" { printf "%.1f\n", $$6 - 0.1 }' $(SELFTEST_DIR)/clock_report.txt > $(SELFTEST_DIR)/skew_below
	@test -s $(SELFTEST_DIR)/skew_below || { echo "FAIL: no skew in $(SELFTEST_DIR)/clock_report.txt"; exit 1; }
	$(call expect_miss,clock_skew,^FAIL: corner SS: skew .* is over,CORNERS=SS DATABASE=$(SELFTEST_CLOCK_DB) \
	  SPEF=$(SELFTEST_DIR)/clock/estimated.spef SKEW_MAX_PS=$$(cat $(SELFTEST_DIR)/skew_below) \
	  REPORT=$(SELFTEST_DIR)/clock_report_bad.txt WORK_DIR=$(SELFTEST_DIR)/clock_bad $(OPENROAD) scripts/clock_report.tcl)

# Clock tree: with the kit's gate arcs the registers behind the always-enabled gates lose their clock
	$(call expect_miss,clock_unclocked,^FAIL: corner SS: [0-9]* clock pins have no clock arrival,CORNERS=SS KIT_GATE_ARCS=1 \
	  DATABASE=$(SELFTEST_CLOCK_DB) SPEF=$(SELFTEST_DIR)/clock/estimated.spef \
	  REPORT=$(SELFTEST_DIR)/clock_report_kit.txt WORK_DIR=$(SELFTEST_DIR)/clock_kit $(OPENROAD) scripts/clock_report.tcl)

# Macro power: the hand-written table passes, and a copy with one bank over its budget fails
	@python3 scripts/macro_power.py scripts/tests/macro_power_instances.tsv --cases $(WORKLOAD_CASES) \
	  --report $(SELFTEST_DIR)/macro_power.txt > $(SELFTEST_DIR)/macro_power_good.log 2>&1 || \
	  { echo "FAIL: macro_power fails on its test table, see $(SELFTEST_DIR)/macro_power_good.log"; exit 1; }
	@sed 's/^\(pipe\[1\]\.u_pipe\.u_frc_b\.u_macro\t.*\t\)[0-9.]*$$/\13.104/' scripts/tests/macro_power_instances.tsv \
	  > $(SELFTEST_DIR)/macro_power_over.tsv
	$(call expect_miss,macro_power,^FAIL: pipe.1..u_pipe.u_frc_b.u_macro draws 3.104 mW,python3 scripts/macro_power.py \
	  $(SELFTEST_DIR)/macro_power_over.tsv --cases $(WORKLOAD_CASES) --report $(SELFTEST_DIR)/macro_power_bad.txt)

	@echo "reports-selftest: PASS"
