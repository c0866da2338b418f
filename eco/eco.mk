# ECO 1 on release 1.4: LOG_PEEK and ID revision 2 (included by the Makefile)
# The frozen design's sources stay as they are. The patches in eco/ are applied to a copy
# in the ECO's build folder, whose RTL is synthesised for equivalence and whose bench
# and model are those of the ECO's sign-off configuration.

RELEASE_BUILD := build/$(DESIGN)
ECO_BUILD := build/rxf_unit_eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SRC)/done

# Patched copy of the RTL, model, bench and cases
$(ECO_BUILD)/src.inputs: $(ECO_PATCHES) $(RTL_FILES) $(wildcard model/*.py tb/*.sv) FORCE
	$(stamp)

$(ECO_SRC)/done: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_BUILD)/logs/cases.log
	cp $(ECO_BUILD)/src.inputs $@

# ---------------------------------------------------------------------------
# The ECO on release 1.4's final database
# The plan names the release's cells and nets as the netlist gives them; find_patch.py
# finds them from register names and checks the patched read mux on every word address.

ECO_OPENROAD = BUILD_DIR=$(ECO_BUILD) $(OPENROAD)
ECO_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz \
  asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib)

# $(call eco_run,LOG,COMMAND) runs a tool with its log in the ECO's build folder
define eco_run
	@mkdir -p $(ECO_BUILD)/logs
	@start=$$(date +%s); \
	$(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt
endef

.PHONY: eco-plan eco-route eco-final eco-selftest

# A make that runs the release's rules on the ECO's folder (views, own checks) leaves
# these rules out, since the release's final stage then names the same files
ifneq ($(BUILD),$(ECO_BUILD))

# Synthesis of the patched RTL, the reference for equivalence
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.inputs: $(ECO_SRC)/done flow/synth.tcl flow/clock_gate_bypass.v flow/settings.tcl flow/libraries.tcl FORCE
	$(stamp)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.inputs
	@mkdir -p $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl > $(ECO_BUILD)/logs/1_synth.log 2>&1 || \
	  { tail -n 30 $(ECO_BUILD)/logs/1_synth.log; exit 1; }


eco-plan: $(ECO_BUILD)/1_eco_plan.tcl
eco-route: $(ECO_BUILD)/1_eco.odb
eco-final: $(ECO_BUILD)/final.gds

# Release 1.4's final database, the flow's extraction of its wires, and the scan chains and
# floorplan figures that the own checks read
$(ECO_BUILD)/0_release.odb: $(RELEASE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $(RELEASE_BUILD)/final.odb $@.new
	cp $(RELEASE_BUILD)/9_eco_close2_extracted.spef $(ECO_BUILD)/0_release.spef
	cp $(RELEASE_BUILD)/5_scan_chains.tsv $(ECO_BUILD)/5_scan_chains.tsv
	@mkdir -p $(ECO_BUILD)/reports
	cp $(RELEASE_BUILD)/reports/2_floorplan_size.txt $(ECO_BUILD)/reports/2_floorplan_size.txt
	mv $@.new $@

$(ECO_BUILD)/1_eco_plan.inputs: $(RELEASE_BUILD)/final.v eco/find_patch.py scripts/gatesim_netlist.py FORCE
	$(stamp)

$(ECO_BUILD)/1_eco_plan.tcl: $(ECO_BUILD)/1_eco_plan.inputs
	$(call eco_run,1_eco_plan,python3 eco/find_patch.py --netlist $(RELEASE_BUILD)/final.v --liberty $(ECO_LIBERTY) \
	  --plan $@ --report $(ECO_BUILD)/reports/1_eco_plan.txt)

$(ECO_BUILD)/1_eco.inputs: $(ECO_BUILD)/0_release.odb $(ECO_BUILD)/1_eco_plan.tcl eco/eco1.tcl flow/eco_edit.tcl \
  flow/icg_arcs.tcl $(BACK_COMMON) FORCE
	$(stamp)

$(ECO_BUILD)/1_eco.odb: $(ECO_BUILD)/1_eco.inputs
	@mkdir -p $(ECO_BUILD)/reports
	$(call eco_run,1_eco,ECO_MODE=edit $(ECO_OPENROAD) eco/eco1.tcl)
	$(call eco_run,1_eco_extract,ECO_MODE=extract $(ECO_OPENROAD) eco/eco1.tcl)

# Fill, final views and picture by the release's final stage
$(ECO_BUILD)/final.inputs: $(ECO_BUILD)/1_eco.odb flow/final.tcl flow/stream.py flow/picture.py $(BACK_COMMON) FORCE
	$(stamp)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.inputs
	$(call eco_run,final,FINAL_FROM=1_eco $(ECO_OPENROAD) flow/final.tcl)

# make views builds the ECO's views too
views: eco-views
endif

# The plan's check must fail on a plan with two log bits swapped
eco-selftest: $(ECO_BUILD)/1_eco_plan.tcl
	@mkdir -p $(ECO_BUILD)/selftest
	@if python3 eco/find_patch.py --netlist $(RELEASE_BUILD)/final.v --liberty $(ECO_LIBERTY) --corrupt \
	    --plan $(ECO_BUILD)/selftest/plan.tcl --report $(ECO_BUILD)/selftest/plan.txt > $(ECO_BUILD)/selftest/plan.log 2>&1; then \
	  echo "FAIL: find_patch.py passed a plan with two log bits swapped"; exit 1; fi
	@grep -q '^check: FAIL' $(ECO_BUILD)/selftest/plan.txt || \
	  { echo "FAIL: find_patch.py did not name the mismatch, see $(ECO_BUILD)/selftest/plan.log"; exit 1; }
	@echo "eco-selftest: PASS"

# ---------------------------------------------------------------------------
# Views, sign-off and own checks of the ECO
# The views and own checks are the release's rules, run by make with the ECO's build
# folder; the reports' self-tests and the reset self-test ran on the release already.

SIGNOFF_ECO := signoff run eco/rxf_unit_eco1.toml $(SIGNOFF_FLAGS)
ECO_SIGNOFF_OUT := build/signoff/rxf_unit_eco1
ECO_VIEWS_ARGS := BUILD=$(ECO_BUILD) VIEWS_SIGNOFF=build/signoff/views_eco1 VIEWS_CONFIG=eco/rxf_unit_eco1.toml \
  VIEWS_COMMITTED=views/eco1 SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
ECO_OWN_CHECKS := utilization=report-utilization insertion_skew=report-clock stage_balance=report-stage \
  macro_power=report-macro-power scan_shift_sim=scan-shift-sim reset_x_sim=reset-x-sim \
  reset_random_sim=eco-reset-random-sim eco_plan_selftest=eco-selftest lef_pins=eco-lef-pins

.PHONY: eco-views eco-views-update eco-own-checks eco-reset-random-sim eco-function

eco-views:
	$(MAKE) --no-print-directory -j3 $(ECO_VIEWS_ARGS) views

eco-views-update:
	$(MAKE) --no-print-directory -j3 $(ECO_VIEWS_ARGS) views-update

eco-own-checks:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  POWER_TABLE=$(ECO_SIGNOFF_OUT)/power/instances.tsv WORKLOAD_CASES=$(ECO_SRC)/tests/cases/workload.txt \
	  OWN_CHECKS="$(ECO_OWN_CHECKS)" own-checks

# Bench runs from random start states on the patched RTL and bench (the release's
# reset_random rules name the release's bench)
ECO_RESET_RANDOM_DIR := $(ECO_BUILD)/reset_random_patched

$(ECO_RESET_RANDOM_DIR)/obj/rxf_tb: $(ECO_SRC)/done tb/kit_cells.sv $(wildcard macros/*.v)
	@mkdir -p $(ECO_RESET_RANDOM_DIR)
	$(VERILATOR) --binary --timing -j 3 --assert --top-module rxf_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  -Mdir $(ECO_RESET_RANDOM_DIR)/obj -o rxf_tb $(ECO_SRC)/tb/rxf_tb.sv tb/kit_cells.sv \
	  $(ECO_RTL_FILES) $(wildcard macros/*.v) > $(ECO_RESET_RANDOM_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(ECO_RESET_RANDOM_DIR)/build.log; echo "RESET RANDOM FAIL: build failed"; exit 1; }

eco-reset-random-sim: $(ECO_RESET_RANDOM_DIR)/obj/rxf_tb
	scripts/run_reset_random.sh $< $(ECO_RESET_RANDOM_DIR)/runs $(RESET_RANDOM_EDGES) \
	  "$(RESET_RANDOM_SEEDS)" $(RESET_RANDOM_TESTS)

# The ECO's LEF pins equal release 1.4's, and the comparison fails on a pin moved by one
# track
.PHONY: eco-lef-pins
eco-lef-pins:
	python3 scripts/lef_pins.py views/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN).lef
	@mkdir -p $(ECO_BUILD)/selftest
	@sed '0,/^\( *RECT *\)\([0-9.]*\) /s//\1999 /' $(ECO_BUILD)/views/$(DESIGN).lef > $(ECO_BUILD)/selftest/moved_pin.lef
	@if python3 scripts/lef_pins.py views/$(DESIGN).lef $(ECO_BUILD)/selftest/moved_pin.lef \
	    > $(ECO_BUILD)/selftest/lef_pins.log 2>&1; then \
	  echo "FAIL: lef_pins.py passed a moved pin"; exit 1; fi
	@grep -q '^lef_pins: FAIL' $(ECO_BUILD)/selftest/lef_pins.log || { echo "FAIL: lef_pins.py gave no verdict"; exit 1; }
	@echo "eco-lef-pins selftest: PASS"

# The ECO's timing on the flow's extraction, one mode and corner a session
# (make -j6 eco1-report), beside the release's make eco-report
ECO1_REPORTS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(ECO_BUILD)/reports/1_eco_$(mode)_$(corner).txt))
.PHONY: eco1-report
eco1-report: $(ECO1_REPORTS)

$(ECO1_REPORTS): $(ECO_BUILD)/reports/1_eco_%.txt: $(ECO_BUILD)/1_eco.odb flow/eco_report.tcl flow/one_corner.tcl \
  flow/icg_arcs.tcl flow/settings.tcl flow/libraries.tcl sdc/func.sdc sdc/shift.sdc
	$(call eco_run,1_eco_report_$*,REPORT_STAGE=1_eco REPORT_MODE=$(word 1,$(subst _, ,$*)) \
	  REPORT_CORNER=$(word 2,$(subst _, ,$*)) $(ECO_OPENROAD) flow/eco_report.tcl)

# Liberty figures of release 1.4 and the ECO side by side, for the integration notes;
# a view cut short must fail the comparison
.PHONY: eco-views-compare
ECO_RUN_NAME ?= run 17

eco-views-compare:
	python3 scripts/views_compare.py --before views --after views/eco1 --before-name "release 1.4 (run 16)" \
	  --after-name "release 1.5 ($(ECO_RUN_NAME))" --rst doc/integration_eco1_figures.rst
	@mkdir -p $(ECO_BUILD)/selftest/cut
	@cp views/eco1/$(DESIGN)_SS.lib views/eco1/$(DESIGN)_TT.lib $(ECO_BUILD)/selftest/cut/
	@head -n -40 views/eco1/$(DESIGN)_FF.lib > $(ECO_BUILD)/selftest/cut/$(DESIGN)_FF.lib
	@if python3 scripts/views_compare.py --before views --after $(ECO_BUILD)/selftest/cut --before-name a \
	    --after-name b > $(ECO_BUILD)/selftest/views_compare.log 2>&1; then \
	  echo "FAIL: views_compare.py passed a Liberty file cut short"; exit 1; fi
	@grep -q '^views_compare: FAIL: .*$(DESIGN)_FF.lib' $(ECO_BUILD)/selftest/views_compare.log || \
	  { echo "FAIL: views_compare.py did not name the cut file"; exit 1; }
	@echo "eco-views-compare selftest: PASS"

# The changed paths before and after, at SS and FF in func (make -j4 eco1-paths)
ECO1_PATHS := $(foreach corner,SS FF,$(RELEASE_BUILD)/reports/9_eco_close2_paths_func_$(corner).txt \
  $(ECO_BUILD)/reports/1_eco_paths_func_$(corner).txt)
.PHONY: eco1-paths
eco1-paths: $(ECO1_PATHS)

$(RELEASE_BUILD)/reports/9_eco_close2_paths_func_%.txt: $(RELEASE_BUILD)/9_eco_close2.odb eco/paths.tcl flow/one_corner.tcl
	PATHS_BUILD=$(RELEASE_BUILD) PATHS_STAGE=9_eco_close2 PATHS_MODE=func PATHS_CORNER=$* $(OPENROAD) eco/paths.tcl \
	  > $(ECO_BUILD)/logs/paths_release_$*.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/paths_release_$*.log; exit 1; }

$(ECO_BUILD)/reports/1_eco_paths_func_%.txt: $(ECO_BUILD)/1_eco.odb eco/paths.tcl flow/one_corner.tcl
	PATHS_BUILD=$(ECO_BUILD) PATHS_STAGE=1_eco PATHS_MODE=func PATHS_CORNER=$* $(OPENROAD) eco/paths.tcl \
	  > $(ECO_BUILD)/logs/paths_eco_$*.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/paths_eco_$*.log; exit 1; }
