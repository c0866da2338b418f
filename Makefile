# rxf_unit: implementation flow, simulation and sign-off

DESIGN := rxf_unit
BUILD := build/$(DESIGN)
RTL_FILES ?= $(wildcard rtl/*.sv)

SHELL := /bin/bash
.DELETE_ON_ERROR:

export BUILD_DIR := $(BUILD)
export RTL_FILES
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/open.tcl flow/settings.tcl flow/libraries.tcl sdc/func.sdc

.PHONY: flow synth floorplan pdn scan place_global place report check-floorplan picture clean-flow FORCE

flow: report check-floorplan


# ---------------------------------------------------------------------------
# Stage bookkeeping
# Each stage has a stamp with the hashes of its inputs. The stamp is rewritten only
# when a hash changes, so a stage reruns only when the content of an input changed.

define stamp
	@mkdir -p $(@D)/logs
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,LOG,COMMAND) runs a tool with its log and adds the run time to logs/times.txt
define run
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/logs/times.txt
endef


# ---------------------------------------------------------------------------
# Synthesis

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.inputs: $(RTL_FILES) flow/synth.tcl flow/clock_gate_bypass.v flow/settings.tcl flow/libraries.tcl FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	$(call run,1_synth,yosys -c flow/synth.tcl)


# ---------------------------------------------------------------------------
# Floorplan, taps and power grid

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb

$(BUILD)/2_floorplan.inputs: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_pdn.inputs: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.inputs
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)


# ---------------------------------------------------------------------------
# Scan flops and placement

scan: $(BUILD)/4_scan.odb
place_global: $(BUILD)/5_place_global.odb
place: $(BUILD)/6_place.odb

$(BUILD)/4_scan.inputs: $(BUILD)/3_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD)/4_scan.odb: $(BUILD)/4_scan.inputs
	$(call run,4_scan,$(OPENROAD) flow/scan_swap.tcl)

# CI places without the timing-driven iterations (PLACE_TIMING_DRIVEN=0). The mode is
# kept in a file of its own, so that a change of mode places the design again.
PLACE_TIMING_DRIVEN ?= 1
export PLACE_TIMING_DRIVEN

$(BUILD)/place_global.mode: FORCE
	@mkdir -p $(@D)
	@echo "timing_driven $(PLACE_TIMING_DRIVEN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/5_place_global.inputs: $(BUILD)/4_scan.odb $(BUILD)/place_global.mode flow/place_global.tcl flow/scan_stitch.tcl \
  $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD)/5_place_global.odb: $(BUILD)/5_place_global.inputs
	$(call run,5_place_global,$(OPENROAD) flow/place_global.tcl)

$(BUILD)/6_place.inputs: $(BUILD)/5_place_global.odb flow/place.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD)/6_place.odb: $(BUILD)/6_place.inputs
	$(call run,6_place,$(OPENROAD) flow/place.tcl)


# ---------------------------------------------------------------------------
# Clock tree, routing, fill and GDS

include flow/back.mk


# ---------------------------------------------------------------------------
# Reports and checks

report: $(BUILD)/reports/6_place_timing.txt

$(BUILD)/reports/6_place_timing.txt: $(BUILD)/6_place.inputs $(BUILD)/6_place.odb flow/report.tcl flow/icg_arcs.tcl
	$(call run,6_place_report,STAGE=6_place $(OPENROAD) flow/report.tcl)

# Floorplan and scan targets, on the latest placed database (CI: after place_global)
CHECK_DB ?= $(BUILD)/6_place.odb

check-floorplan: $(CHECK_DB)
	python3 scripts/check_floorplan.py $(CHECK_DB)

# The final stage's picture again from its DEF and netlist, without rerunning the stage
picture:
	klayout -zz -r flow/picture.py -rd gds=$(BUILD)/final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(BUILD)/final.png

clean-flow:
	rm -rf $(BUILD)


# ---------------------------------------------------------------------------
# Continuous integration
# Model and cases, the bench with coverage and mutants, the flow through global
# placement, the early sign-off on the placed database and the floorplan targets. The
# parts run side by side, each with its own log.

SIGNOFF_FLAGS ?= -j 4
SIGNOFF := signoff run signoff/rxf_unit.toml $(SIGNOFF_FLAGS)
CI_LOGS := build/ci
CI_PARTS := ci-function ci-flow

.PHONY: ci $(CI_PARTS) $(CI_PARTS:%=%-logged)

# Synthesis runs ahead of both parts, because gate simulations in ci-function read its
# netlist and two makes must not build it at the same time.
ci: $(BUILD)/1_synth.v
	@$(MAKE) --no-print-directory -j3 -k $(CI_PARTS:%=%-logged)

$(CI_PARTS:%=%-logged): %-logged:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(CI_LOGS)/$*.log 2>&1; then \
	  echo "$*: PASS in $$(( $$(date +%s) - start )) s, log $(CI_LOGS)/$*.log"; \
	else \
	  echo "$*: FAIL after $$(( $$(date +%s) - start )) s, log $(CI_LOGS)/$*.log:"; \
	  cat $(CI_LOGS)/$*.log; exit 1; \
	fi

ci-function:
	python3 model/gen_cases.py --check
	python3 -m unittest model/test_model.py
	$(MAKE) reset-random-sim
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-flow:
	$(MAKE) --no-print-directory PLACE_TIMING_DRIVEN=0 $(BUILD)/5_place_global.odb
	$(MAKE) flow-selftest
	$(SIGNOFF) --early $(BUILD)/5_place_global.odb --out build/signoff/ci_early
	python3 scripts/check_floorplan.py $(BUILD)/5_place_global.odb --floorplan $(BUILD)/2_floorplan.odb


# ---------------------------------------------------------------------------
# Gate-level simulations

include tb/gatesim.mk
include tb/reset_random.mk


# ---------------------------------------------------------------------------
# The project's own reports: utilization and SLVT share, insertion and skew,
# stage balance and clones, macro power

include scripts/reports.mk


# ---------------------------------------------------------------------------
# Sign-off
# make signoff builds the flow to GDS (a stage reruns only when the content of an input
# changed) and the LEF and Liberty views that sign-off holds equal to the committed ones.
# It then runs the sign-off command in full, and the project's own checks on what it
# judged. The command exits non-zero when a failed check is not on its pending list;
# signoff_checks.sh does the same for the own checks with signoff/pending. Either failure
# fails the target, after both have run.

SIGNOFF_OUT := build/signoff/$(DESIGN)
OWN_CHECKS := utilization=report-utilization insertion_skew=report-clock stage_balance=report-stage \
  macro_power=report-macro-power scan_shift_sim=scan-shift-sim reset_x_sim=reset-x-sim reset_random_sim=reset-random-sim \
  reports_selftest=reports-selftest gatesim_selftest=gatesim-selftest own_checks_selftest=own-checks-selftest

.PHONY: signoff own-checks

signoff: $(BUILD)/final.gds
	$(MAKE) --no-print-directory -j3 $(REBUILT_VIEWS)
	@status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	REPORT_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef CHECK_LOG_DIR=$(BUILD)/checks \
	  scripts/signoff_checks.sh $(OWN_CHECKS)

# The runner must fail on an unlisted failure and on a listed check that passes.
# check-probe-fail and check-probe-pass stand in for a check, and listed_probe is the
# one name of the self-test's own pending list.
.PHONY: own-checks-selftest check-probe-fail check-probe-pass

check-probe-fail:
	@false

check-probe-pass:
	@true

own-checks-selftest:
	@mkdir -p $(BUILD)/checks/selftest
	@if CHECK_LOG_DIR=$(BUILD)/checks/selftest scripts/signoff_checks.sh unlisted_probe=check-probe-fail \
	  > $(BUILD)/checks/selftest/unlisted.log 2>&1; then \
	  echo "FAIL: an unlisted failing check passed the runner"; exit 1; fi
	@grep -q 'unlisted_probe: FAIL, not listed' $(BUILD)/checks/selftest/unlisted.log || \
	  { echo "FAIL: the runner did not name the unlisted failure"; exit 1; }
	@echo "listed_probe  stands in for a listed check" > $(BUILD)/checks/selftest/pending
	@if PENDING_FILE=$(BUILD)/checks/selftest/pending CHECK_LOG_DIR=$(BUILD)/checks/selftest \
	  scripts/signoff_checks.sh listed_probe=check-probe-pass > $(BUILD)/checks/selftest/listed.log 2>&1; then \
	  echo "FAIL: a listed check that passes passed the runner"; exit 1; fi
	@grep -q 'listed_probe: PASS, but' $(BUILD)/checks/selftest/listed.log || \
	  { echo "FAIL: the runner did not name the listed check that passed"; exit 1; }
	@echo "own-checks-selftest: PASS"


# ---------------------------------------------------------------------------
# Hand-off views

include flow/views.mk

