# Clock tree, routing, fill and GDS, after detailed placement (included by the Makefile)

.PHONY: cts hold_shift route_global route eco eco_shift eco_route eco_hold eco_close eco_close2 final flow-selftest

BACK_COMMON := $(FLOW_COMMON) flow/settings_back.tcl flow/back_report.tcl

cts: $(BUILD)/7_cts.odb
hold_shift: $(BUILD)/7_cts_shift.odb
route_global: $(BUILD)/8_route_global.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/9_eco.odb
eco_shift: $(BUILD)/9_eco_shift.odb
eco_route: $(BUILD)/9_eco_route.odb
eco_hold: $(BUILD)/9_eco_hold.odb
eco_close: $(BUILD)/9_eco_close.odb
eco_close2: $(BUILD)/9_eco_close2.odb
final: $(BUILD)/final.gds

$(BUILD)/7_cts.inputs: $(BUILD)/6_place.odb flow/cts.tcl flow/icg_arcs.tcl $(BACK_COMMON) FORCE
	$(stamp)

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.inputs
	$(call run,7_cts,$(OPENROAD) flow/cts.tcl)

# The tree stage's timing per pipeline stage with the tree's own clocks (make report-cts)
.PHONY: report-cts
report-cts: $(BUILD)/reports/7_cts_timing.txt

$(BUILD)/reports/7_cts_timing.txt: $(BUILD)/7_cts.odb flow/report.tcl flow/icg_arcs.tcl flow/settings_back.tcl
	$(call run,7_cts_report,STAGE=7_cts $(OPENROAD) flow/report.tcl)

$(BUILD)/7_cts_shift.inputs: $(BUILD)/7_cts.odb flow/hold_shift.tcl flow/icg_arcs.tcl $(BACK_COMMON) sdc/shift.sdc FORCE
	$(stamp)

$(BUILD)/7_cts_shift.odb: $(BUILD)/7_cts_shift.inputs
	$(call run,7_cts_shift,$(OPENROAD) flow/hold_shift.tcl)

$(BUILD)/8_route_global.inputs: $(BUILD)/7_cts_shift.odb flow/route_global.tcl flow/icg_arcs.tcl $(BACK_COMMON) FORCE
	$(stamp)

$(BUILD)/8_route_global.odb: $(BUILD)/8_route_global.inputs
	$(call run,8_route_global,$(OPENROAD) flow/route_global.tcl)

$(BUILD)/9_route.inputs: $(BUILD)/8_route_global.odb flow/route.tcl flow/icg_arcs.tcl $(BACK_COMMON) FORCE
	$(stamp)

$(BUILD)/9_route.odb: $(BUILD)/9_route.inputs
	$(call run,9_route,$(OPENROAD) flow/route.tcl)

$(BUILD)/9_eco.inputs: $(BUILD)/9_route.odb flow/eco.tcl flow/eco_swap.tcl flow/icg_arcs.tcl $(BACK_COMMON) FORCE
	$(stamp)

$(BUILD)/9_eco.odb: $(BUILD)/9_eco.inputs
	$(call run,9_eco_extract,ECO_MODE=extract $(OPENROAD) flow/eco.tcl)
	$(call run,9_eco,ECO_MODE=func $(OPENROAD) flow/eco.tcl)

$(BUILD)/9_eco_shift.inputs: $(BUILD)/9_eco.odb flow/eco.tcl flow/eco_swap.tcl flow/icg_arcs.tcl $(BACK_COMMON) sdc/shift.sdc FORCE
	$(stamp)

$(BUILD)/9_eco_shift.odb: $(BUILD)/9_eco_shift.inputs
	$(call run,9_eco_shift,ECO_MODE=shift $(OPENROAD) flow/eco.tcl)

# Routed ECO: clock drivers and port hold buffers, with the touched nets
# routed again; its extraction runs in a session of its own
$(BUILD)/9_eco_route.inputs: $(BUILD)/9_eco_shift.odb flow/eco_route.tcl flow/eco_edit.tcl flow/icg_arcs.tcl $(BACK_COMMON) FORCE
	$(stamp)

$(BUILD)/9_eco_route.odb: $(BUILD)/9_eco_route.inputs
	$(call run,9_eco_route,ECO_MODE=edit $(OPENROAD) flow/eco_route.tcl)
	$(call run,9_eco_route_extract,ECO_MODE=extract $(OPENROAD) flow/eco_route.tcl)

# Hold round of the routed ECO, for register endpoints that the clock edits left under
# the hold margin
$(BUILD)/9_eco_hold.inputs: $(BUILD)/9_eco_route.odb flow/eco_hold.tcl flow/eco_edit.tcl flow/eco_swap.tcl flow/icg_arcs.tcl $(BACK_COMMON) FORCE
	$(stamp)

$(BUILD)/9_eco_hold.odb: $(BUILD)/9_eco_hold.inputs
	$(call run,9_eco_hold,ECO_MODE=edit $(OPENROAD) flow/eco_hold.tcl)
	$(call run,9_eco_hold_extract,ECO_MODE=extract $(OPENROAD) flow/eco_hold.tcl)

# Closing rounds of the routed ECO, the second on the first's routed result. Their judges
# time the input one mode and corner a session (make -j6 runs them side by side); the
# edit reads their tables.
CLOSE_JUDGED := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))
CLOSE_SCRIPTS := flow/eco_close.tcl flow/one_corner.tcl flow/eco_edit.tcl flow/eco_swap.tcl flow/icg_arcs.tcl \
  $(BACK_COMMON) sdc/shift.sdc

$(BUILD)/9_eco_close.inputs: $(BUILD)/9_eco_hold.odb $(CLOSE_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/9_eco_close2.inputs: $(BUILD)/9_eco_close.odb $(CLOSE_SCRIPTS) FORCE
	$(stamp)

$(foreach stage,9_eco_close 9_eco_close2,$(eval CLOSE_TABLES_$(stage) := \
  $(CLOSE_JUDGED:%=$(BUILD)/reports/$(stage)_judge_%.tsv)))

$(CLOSE_TABLES_9_eco_close): $(BUILD)/reports/9_eco_close_judge_%.tsv: $(BUILD)/9_eco_close.inputs
	$(call run,9_eco_close_judge_$*,ECO_PASS=1 ECO_MODE=judge ECO_JUDGE_MODE=$(word 1,$(subst _, ,$*)) \
	  ECO_CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/eco_close.tcl)

$(CLOSE_TABLES_9_eco_close2): $(BUILD)/reports/9_eco_close2_judge_%.tsv: $(BUILD)/9_eco_close2.inputs
	$(call run,9_eco_close2_judge_$*,ECO_PASS=2 ECO_MODE=judge ECO_JUDGE_MODE=$(word 1,$(subst _, ,$*)) \
	  ECO_CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/eco_close.tcl)

$(BUILD)/9_eco_close.odb: $(CLOSE_TABLES_9_eco_close)
	$(call run,9_eco_close,ECO_PASS=1 ECO_MODE=edit $(OPENROAD) flow/eco_close.tcl)
	$(call run,9_eco_close_extract,ECO_PASS=1 ECO_MODE=extract $(OPENROAD) flow/eco_close.tcl)

$(BUILD)/9_eco_close2.odb: $(CLOSE_TABLES_9_eco_close2)
	$(call run,9_eco_close2,ECO_PASS=2 ECO_MODE=edit $(OPENROAD) flow/eco_close.tcl)
	$(call run,9_eco_close2_extract,ECO_PASS=2 ECO_MODE=extract $(OPENROAD) flow/eco_close.tcl)

# The flow's last estimate, one mode and corner a session (make -j6 eco-report)
ECO_REPORTS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(BUILD)/reports/9_eco_close2_$(mode)_$(corner).txt))
.PHONY: eco-report
eco-report: $(ECO_REPORTS)

$(ECO_REPORTS): $(BUILD)/reports/9_eco_close2_%.txt: $(BUILD)/9_eco_close2.odb flow/eco_report.tcl flow/one_corner.tcl \
  flow/icg_arcs.tcl flow/settings.tcl flow/libraries.tcl sdc/func.sdc sdc/shift.sdc
	$(call run,9_eco_close2_report_$*,REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/eco_report.tcl)

# final.tcl also writes final.odb, final.def, final.v and the picture. It takes the
# second closing round of the routed ECO (FINAL_FROM=9_eco_close2, the default), or an
# earlier stage's database, for example 9_eco_close, 9_eco_hold or 9_route.
FINAL_FROM ?= 9_eco_close2
export FINAL_FROM

$(BUILD)/final.inputs: $(BUILD)/$(FINAL_FROM).odb flow/final.tcl flow/stream.py flow/picture.py $(BACK_COMMON) FORCE
	$(stamp)

$(BUILD)/final.gds: $(BUILD)/final.inputs
	$(call run,final,$(OPENROAD) flow/final.tcl)

# Self-test of the flow's timing views: the kit's library is patched, and a library
# without the clock gates' condition is refused
flow-selftest:
	@mkdir -p $(BUILD)/selftest/icg_arcs
	@if BUILD_DIR=$(BUILD)/selftest/icg_arcs $(OPENROAD) scripts/tests/icg_arcs_selftest.tcl \
	    > $(BUILD)/selftest/icg_arcs.log 2>&1; then \
	  echo "FAIL: icg_arcs accepted a bad library, see $(BUILD)/selftest/icg_arcs.log"; exit 1; fi
	@grep -q '^good input' $(BUILD)/selftest/icg_arcs.log || \
	  { echo "FAIL: icg_arcs failed on the kit's library, see $(BUILD)/selftest/icg_arcs.log"; exit 1; }
	@grep -q 'FLW-0048' $(BUILD)/selftest/icg_arcs.log || \
	  { echo "FAIL: icg_arcs failed without FLW-0048, see $(BUILD)/selftest/icg_arcs.log"; exit 1; }
	@echo "flow-selftest: PASS"
