# Hand-off views of the final database (included by the Makefile)
#
# make -j3 views builds them in build/rxf_unit/views/, make views-update copies the
# LEF and the Liberty files to views/ for a commit, make integration-figures writes the
# figures of the integration notes, and make views-report says what the views give. Each corner takes sign-off's parasitics of the final layout, from a run of
# its parasitics check alone into a folder of its own, which the whole sign-off run
# does not empty. make signoff builds the LEF and the Liberty files ahead of the whole
# run, so that its rebuilt check compares them with the committed ones. The report
# reads the whole run's report and the clock report, so make views comes after make
# signoff. The views take the final products as they are and never run a flow stage.

.PHONY: views views-update views-rebuilt integration-figures views-report views-report-selftest

VIEWS := $(BUILD)/views
VIEWS_SIGNOFF ?= build/signoff/views
VIEWS_CONFIG ?= signoff/rxf_unit.toml
VIEWS_COMMITTED ?= views
VIEWS_SPEF := $(VIEWS_SIGNOFF)/parasitics
VIEW_CORNERS := SS TT FF
VIEW_SCRIPTS := flow/views.tcl flow/icg_arcs.tcl flow/settings.tcl flow/settings_back.tcl flow/libraries.tcl
VIEWS_RUN = BUILD_DIR=$(BUILD) VIEWS_DIR=$(VIEWS) SPEF_DIR=$(VIEWS_SPEF) $(OPENROAD) flow/views.tcl
COMMITTED_VIEWS := $(VIEWS_COMMITTED)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_COMMITTED)/$(DESIGN)_$(corner).lib)
REBUILT_VIEWS := $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc \
  $(VIEWS)/timing/check_func_SS.tsv $(VIEWS)/timing/check_func_FF.tsv \
  $(VIEWS)/timing/check_shift_SS.tsv $(VIEWS)/timing/check_shift_FF.tsv \
  $(foreach mode,func shift,$(VIEWS)/timing/timing_$(mode)_SS.tsv $(VIEWS)/timing/timing_$(mode)_FF.tsv)
	python3 scripts/views_sdc.py --compare $(VIEWS)/timing
	@$(MAKE) --no-print-directory views-report views-report-selftest

# The final database's own products
# No view names final.gds as a prerequisite, since its rule would run the flow. The
# final stage writes it after final.odb.
$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.gds $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS_SPEF)/%.spef $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $< $@

# One run writes the three corners' parasitics. They are kept, since make would
# otherwise delete them as intermediate files of the views.
$(VIEW_CORNERS:%=$(VIEWS_SPEF)/%.spef) &: $(BUILD)/final.odb
	signoff run $(VIEWS_CONFIG) -j 4 --only parasitics --out $(VIEWS_SIGNOFF)
	@for file in $(VIEW_CORNERS:%=$(VIEWS_SPEF)/%.spef); do \
	  test -s $$file || { echo "$$file was not written by the parasitics check"; exit 1; }; done

.PRECIOUS: $(VIEW_CORNERS:%=$(VIEWS_SPEF)/%.spef)

# LEF abstract
$(VIEWS)/$(DESIGN).lef: $(BUILD)/final.odb $(VIEW_SCRIPTS)
	$(call run,views_lef,VIEW_TASK=lef $(VIEWS_RUN))

# Liberty and the functional figures, one session per corner
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/timing/timing_func_%.tsv: $(BUILD)/final.odb $(VIEWS_SPEF)/%.spef \
  $(VIEW_SCRIPTS) sdc/func.sdc scripts/views_liberty.py scripts/liberty_text.py
	$(call run,views_func_$*,VIEW_TASK=timing VIEW_MODE=func VIEW_CORNER=$* $(VIEWS_RUN))

$(VIEWS)/timing/timing_shift_%.tsv: $(BUILD)/final.odb $(VIEWS_SPEF)/%.spef $(VIEW_SCRIPTS) sdc/shift.sdc
	$(call run,views_shift_$*,VIEW_TASK=timing VIEW_MODE=shift VIEW_CORNER=$* $(VIEWS_RUN))

# Integration SDC
# Maximum delays take the slow corner's clock arrivals and minimum delays the fast one's.
$(VIEWS)/$(DESIGN)_%.sdc: sdc/%.sdc scripts/views_sdc.py $(VIEWS)/timing/timing_%_SS.tsv $(VIEWS)/timing/timing_%_FF.tsv
	python3 scripts/views_sdc.py --sdc $< --slow $(VIEWS)/timing/timing_$*_SS.tsv \
	  --fast $(VIEWS)/timing/timing_$*_FF.tsv --out $@

# Port slack under the integration SDC, for comparison with the mode's own
$(VIEWS)/timing/check_func_%.tsv: $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS_SPEF)/%.spef $(VIEW_SCRIPTS)
	$(call run,views_check_func_$*,VIEW_TASK=check VIEW_MODE=func VIEW_CORNER=$* $(VIEWS_RUN))

$(VIEWS)/timing/check_shift_%.tsv: $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS_SPEF)/%.spef $(VIEW_SCRIPTS)
	$(call run,views_check_shift_$*,VIEW_TASK=check VIEW_MODE=shift VIEW_CORNER=$* $(VIEWS_RUN))

# Committed views
# The LEF and the Liberty files are committed, so that integration reads them from the
# repository; sign-off's rebuilt check holds them equal to the ones built here.
# views-update copies them and needs only the parasitics, so that it can run ahead of the
# whole sign-off run. integration-figures writes the figures table of the integration
# notes from the views, the clock report and the whole run's report.
views-update: $(REBUILT_VIEWS)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(REBUILT_VIEWS) $(VIEWS_COMMITTED)/

views-rebuilt: $(REBUILT_VIEWS)

integration-figures: views
	python3 scripts/views_report.py --lef views/$(DESIGN).lef --views views --sdc sdc/func.sdc \
	  --clock-report $(BUILD)/reports/clock_report.txt --timing $(VIEWS)/timing --run "$(VIEWS_RUN_NAME)" \
	  --signoff-report $(SIGNOFF_OUT)/report.json --rst doc/integration_figures.rst

VIEWS_RUN_NAME ?= run 7

# The release before, for the integration notes: its LEF pins against this release's,
# and its Liberty figures beside these. Each script must fail on a bad input.
PREVIOUS_VIEWS ?= views/eco1
PREVIOUS_NAME ?= release 1.5 (run 17)
RELEASE_NAME ?= release 1.6 ($(VIEWS_RUN_NAME))
COMPARE_SELFTEST := $(VIEWS)/compare_selftest

.PHONY: views-compare views-lef-pins

views-lef-pins:
	python3 scripts/lef_pins.py $(PREVIOUS_VIEWS)/$(DESIGN).lef views/$(DESIGN).lef

views-compare:
	python3 scripts/views_compare.py --before $(PREVIOUS_VIEWS) --after views --before-name "$(PREVIOUS_NAME)" \
	  --after-name "$(RELEASE_NAME)" --rst doc/integration_release_figures.rst
	@mkdir -p $(COMPARE_SELFTEST)/cut
	@cp views/$(DESIGN)_SS.lib views/$(DESIGN)_TT.lib $(COMPARE_SELFTEST)/cut/
	@head -n -40 views/$(DESIGN)_FF.lib > $(COMPARE_SELFTEST)/cut/$(DESIGN)_FF.lib
	@if python3 scripts/views_compare.py --before $(PREVIOUS_VIEWS) --after $(COMPARE_SELFTEST)/cut --before-name a \
	    --after-name b > $(COMPARE_SELFTEST)/views_compare.log 2>&1; then \
	  echo "FAIL: views_compare.py passed a Liberty file cut short"; exit 1; fi
	@grep -q '^views_compare: FAIL: .*$(DESIGN)_FF.lib' $(COMPARE_SELFTEST)/views_compare.log || \
	  { echo "FAIL: views_compare.py did not name the cut file"; exit 1; }
	@sed '0,/^\( *RECT *\)\([0-9.]*\) /s//\1999 /' views/$(DESIGN).lef > $(COMPARE_SELFTEST)/moved_pin.lef
	@if python3 scripts/lef_pins.py views/$(DESIGN).lef $(COMPARE_SELFTEST)/moved_pin.lef \
	    > $(COMPARE_SELFTEST)/lef_pins.log 2>&1; then \
	  echo "FAIL: lef_pins.py passed a moved pin"; exit 1; fi
	@grep -q '^lef_pins: FAIL' $(COMPARE_SELFTEST)/lef_pins.log || { echo "FAIL: lef_pins.py gave no verdict"; exit 1; }
	@echo "views-compare selftest: PASS"

# What the views give
views-report:
	python3 scripts/views_report.py --lef $(VIEWS)/$(DESIGN).lef --views $(VIEWS) --sdc sdc/func.sdc \
	  --clock-report $(BUILD)/reports/clock_report.txt --timing $(VIEWS)/timing \
	  --signoff-report $(SIGNOFF_OUT)/report.json --report $(VIEWS)/report.txt

# Self-test of the report
# It passes on the built views, and fails on a Liberty file cut short and on a clock
# report without the fast corner.
VIEWS_SELFTEST := $(VIEWS)/selftest
VIEWS_REPORT_ARGS = --sdc sdc/func.sdc --timing $(VIEWS)/timing

views-report-selftest:
	@rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)/cut
	@python3 scripts/views_report.py --lef $(VIEWS)/$(DESIGN).lef --views $(VIEWS) $(VIEWS_REPORT_ARGS) \
	  --clock-report $(BUILD)/reports/clock_report.txt > $(VIEWS_SELFTEST)/good.log 2>&1 || \
	  { echo "FAIL: views_report fails on the built views, see $(VIEWS_SELFTEST)/good.log"; exit 1; }
	@cp $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_TT.lib $(VIEWS_SELFTEST)/cut/
	@head -n -40 $(VIEWS)/$(DESIGN)_FF.lib > $(VIEWS_SELFTEST)/cut/$(DESIGN)_FF.lib
	@if python3 scripts/views_report.py --lef $(VIEWS)/$(DESIGN).lef --views $(VIEWS_SELFTEST)/cut $(VIEWS_REPORT_ARGS) \
	  --clock-report $(BUILD)/reports/clock_report.txt > $(VIEWS_SELFTEST)/cut.log 2>&1; then \
	  echo "FAIL: views_report passed a Liberty file cut short"; exit 1; fi
	@grep -q "^views_report: FAIL: .*$(DESIGN)_FF.lib: unexpected end of file" $(VIEWS_SELFTEST)/cut.log || \
	  { echo "FAIL: views_report failed without naming the cut file, see $(VIEWS_SELFTEST)/cut.log"; exit 1; }
	@grep -v '^FF \|^figures FF ' $(BUILD)/reports/clock_report.txt > $(VIEWS_SELFTEST)/clock_report.txt
	@if python3 scripts/views_report.py --lef $(VIEWS)/$(DESIGN).lef --views $(VIEWS) $(VIEWS_REPORT_ARGS) \
	  --clock-report $(VIEWS_SELFTEST)/clock_report.txt > $(VIEWS_SELFTEST)/corner.log 2>&1; then \
	  echo "FAIL: views_report passed a clock report without FF"; exit 1; fi
	@grep -q "^views_report: FAIL: .*no figures for FF" $(VIEWS_SELFTEST)/corner.log || \
	  { echo "FAIL: views_report failed without naming the missing corner, see $(VIEWS_SELFTEST)/corner.log"; exit 1; }
	@echo "views-report-selftest: PASS"
