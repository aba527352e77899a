# the 900 MHz grade: release 1.1's function (the ECO copy's RTL) laid out anew under the grade's constraints and
# settings, in a build folder of its own, on the same floorplan scripts as the base grade; its last stage is the
# repair on the routed database
GRADE_DIR := build/mcs_900
GRADE_STAGE := 7_eco
GRADE_SRC := $(GRADE_DIR)/src
GRADE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_DIR) REPORTS_DIR=$(GRADE_DIR)/reports LOGS_DIR=$(GRADE_DIR)/logs \
    VIEWS_DIR=$(GRADE_DIR)/views OWN_DIR=$(GRADE_DIR)/own RTL_FILES='$(ECO_RTL_FILES)' \
    SDC_FILE=constraints/mcs_900_func.sdc FLOW_SDC_FILE=constraints/mcs_900_flow.sdc \
    VIEWS_SDC_FILE=constraints/mcs_900_views.sdc GRADE_SETTINGS=flow/settings_900.tcl RELEASE_STAGE=$(GRADE_STAGE) \
    RELEASE_DESIGN=grade900/design.json RELEASE_CONFIG=signoff/mcs_900.toml MODEL_CORE_PERIOD=1111 \
    NOTCH_DIR=$(GRADE_DIR)/notch_route
grade900-synth: $(ECO_SRC)/applied
	$(GRADE_MAKE) synth
grade900-place: $(ECO_SRC)/applied
	$(GRADE_MAKE) place
grade900-route: $(ECO_SRC)/applied
	$(GRADE_MAKE) route
grade900: $(ECO_SRC)/applied
	$(GRADE_MAKE) $(GRADE_DIR)/$(GRADE_STAGE).odb $(GRADE_DIR)/$(GRADE_STAGE).gds eco-reports

# the routed 1.1 database timed at the grade's clock and constraints, before any layout work: setup endpoints
# below zero by path class
GRADE_WORKLIST := $(GRADE_DIR)/worklist
grade900-worklist: $(BUILD_DIR)/8_eco1.odb $(BUILD_DIR)/8_eco1_slow.spef flow/worklist.tcl scripts/worklist.py
	mkdir -p $(GRADE_WORKLIST)
	INPUT_DB=$(BUILD_DIR)/8_eco1.odb SPEF_FILE=$(BUILD_DIR)/8_eco1_slow.spef SDC_FILE=constraints/mcs_900_func.sdc \
	    TIMING_CORNERS=slow OUTPUT_JSON=$(GRADE_WORKLIST)/8_eco1_setup.json OUTPUT_REPORT=$(GRADE_WORKLIST)/8_eco1_summary.txt \
	    $(RUN_LAYOUT) -log $(GRADE_WORKLIST)/worklist.log flow/worklist.tcl > /dev/null
	python3 scripts/worklist.py $(GRADE_WORKLIST)/8_eco1_setup.json --output $(GRADE_WORKLIST)/8_eco1_worklist.txt
.PHONY: grade900-synth grade900-place grade900-route grade900 grade900-worklist

# views and own checks of the grade's layout, as of the base grade's, and its abstract against the base grade's
GRADE_OWN_CHECKS := vt-mix outline abstract model-check notch-route scan-shift four-state clock-reports leakage
grade900-views: $(ECO_SRC)/applied
	$(GRADE_MAKE) views $(GRADE_DIR)/$(GRADE_STAGE).png
grade900-own-checks: $(GRADE_SRC)/applied
	$(GRADE_MAKE) $(GRADE_OWN_CHECKS)
	$(MAKE) --no-print-directory abstract-compare abstract-compare-cases grade900-bound leakage-table
abstract-compare: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	$(GRADE_MAKE) $(GRADE_DIR)/views/$(DESIGN_TOP).lef
	python3 scripts/abstract_compare.py $(VIEWS_DIR)/$(DESIGN_TOP).lef $(GRADE_DIR)/views/$(DESIGN_TOP).lef
abstract-compare-cases: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	python3 tests/abstract_compare_test.py $<
# leakage of both grades side by side, standard cells apart from the RAMs
leakage-table: leakage
	$(GRADE_MAKE) leakage
	python3 scripts/leakage_table.py $(foreach corner,$(LEAKAGE_CORNERS),mcs_eco1/$(corner)=$(REPORTS_DIR)/leakage_$(corner).txt) \
	    $(foreach corner,$(LEAKAGE_CORNERS),mcs_900/$(corner)=$(GRADE_DIR)/reports/leakage_$(corner).txt)
.PHONY: grade900-views grade900-own-checks abstract-compare abstract-compare-cases leakage-table

# the 900 MHz grade's bench, on a copy of the ECO sources with the grade's patches
GRADE_DESIGN := grade900/design.json
GRADE_PATCHES := $(wildcard grade900/model.patch) grade900/tb.patch
GRADE_BENCH_DIR := $(GRADE_DIR)/bench

# macro models and the bench with the bound counter check
GRADE_CONFIG := signoff/mcs_900.toml

GRADE_RUNS = $(patsubst +test=%,%,$(shell python3 -c 'import json; print(*json.load(open("$(GRADE_DESIGN)"))["bench"]["plusargs"])'))
BENCH_FILE_NAMES := model/mcs_model.sv tb/mcs_bench_pkg.sv tb/mcs_tb.sv
GRADE_BENCH_FILES := $(foreach file,$(BENCH_FILE_NAMES),--bench-file $(GRADE_SRC)/$(file))
GRADE_BOUND_FILES := $(GRADE_BENCH_FILES) --bench-file $(GRADE_SRC)/tb/mcs_counter_check.sv
LOCKED_BENCH_FILES := $(foreach file,$(BENCH_FILE_NAMES),--bench-file $(ECO_SRC)/$(file))

$(GRADE_SRC)/applied: $(ECO_SRC)/applied $(GRADE_PATCHES)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	touch $@
grade900-src: $(GRADE_SRC)/applied

# bench runs DESIGN FOLDER OPTIONS: every run of the design description in a check of its own, two at a time, so a
# failing run does not stop the others; the table gives each run's end and cycles
define bench_runs
	[ $(words $(GRADE_RUNS)) -gt 0 ]
	rm -rf $(2)
	mkdir -p $(2)
	echo $(GRADE_RUNS) | tr ' ' '\n' | xargs -P 2 -I RUN sh -c 'python3 scripts/four_state_check.py --design $(1) \
	    --config $(GRADE_CONFIG) $(3) --tests RUN --work $(2)/RUN > $(2)/RUN.txt 2>&1; echo $$? > $(2)/RUN.status'
	for run in $(GRADE_RUNS); do \
	    if [ "$$(cat $(2)/$$run.status)" = 0 ]; then \
	        printf '%-12s pass  %s\n' $$run "$$(sed -n 's/^FIGURE cycles //p' $(2)/$$run/$$run.log) cycles"; \
	    else \
	        printf '%-12s FAIL  %s\n' $$run "$$(tail -n 1 $(2)/$$run.txt)"; \
	    fi; \
	done > $(2).txt
	cat $(2).txt
endef

# the grade's bench at the grade's clock; every run must pass
grade900-bench: $(GRADE_SRC)/applied
	$(call bench_runs,$(GRADE_DESIGN),$(GRADE_BENCH_DIR)/grade,)
	[ $$(grep -c '^[a-z_]* *pass ' $(GRADE_BENCH_DIR)/grade.txt) -eq $(words $(GRADE_RUNS)) ]

# the locked 1.1 bench at the grade's clock, which must still stop drops at its watchdog of 20,000 cycles while
# every other run passes
grade900-bench-locked: $(GRADE_SRC)/applied
	$(call bench_runs,$(GRADE_DESIGN),$(GRADE_BENCH_DIR)/locked,$(LOCKED_BENCH_FILES))
	grep -q '^drops *FAIL .*watchdog: test still running after 20000 cycles' $(GRADE_BENCH_DIR)/locked.txt
	[ $$(grep -c '^[a-z_]* *pass ' $(GRADE_BENCH_DIR)/locked.txt) -eq $$(($(words $(GRADE_RUNS)) - 1)) ]

# the grade's bench at the base grade's clock, where its limits are those of the locked bench
grade900-bench-base: $(GRADE_SRC)/applied
	$(call bench_runs,eco/design.json,$(GRADE_BENCH_DIR)/base,$(GRADE_BENCH_FILES))
	[ $$(grep -c '^[a-z_]* *pass ' $(GRADE_BENCH_DIR)/base.txt) -eq $(words $(GRADE_RUNS)) ]

# the grade's bench with the bound counter check at the grade's clock
grade900-bound: $(GRADE_SRC)/applied
	python3 scripts/four_state_check.py --design $(GRADE_DESIGN) --config $(GRADE_CONFIG) --extra-bench \
	    $(GRADE_BOUND_FILES) --tests drops reset_cfg --work $(GRADE_BENCH_DIR)/bound

# the clear that ignores the increment, as in eco1-bad-clear, under the grade's bench and clock; drops must fail
# in the bound check and at the pins
GRADE_BAD_CLEAR_DIR := $(GRADE_BENCH_DIR)/bad_clear
grade900-bad-clear: $(GRADE_SRC)/applied
	rm -rf $(GRADE_BAD_CLEAR_DIR)
	mkdir -p $(GRADE_BAD_CLEAR_DIR)
	cp -r $(GRADE_SRC)/rtl $(GRADE_BAD_CLEAR_DIR)/
	patch -s -p1 -d $(GRADE_BAD_CLEAR_DIR) < tests/cases/eco1_clear_ignores_increment.patch
	python3 scripts/four_state_check.py --design $(GRADE_DESIGN) --config $(GRADE_CONFIG) --extra-bench \
	    $(GRADE_BOUND_FILES) --rtl $(GRADE_BAD_CLEAR_DIR)/rtl --tests drops --work $(GRADE_BAD_CLEAR_DIR)/run \
	    > $(GRADE_BAD_CLEAR_DIR).txt; status=$$?; cat $(GRADE_BAD_CLEAR_DIR).txt; \
	    [ $$status -eq 1 ] && grep -q '^four-state check FAILED: drops: .*counter check: ZERO_DROPS 0 after [0-9]* with increment [12]' \
	        $(GRADE_BAD_CLEAR_DIR).txt && grep -q '^ERROR drops: .*read of 40[45] returned' $(GRADE_BAD_CLEAR_DIR)/run/drops.log

# the two wrong models of the counters, as in eco1-bad-models, under the grade's bench and clock
GRADE_BAD_MODEL_DIR := $(GRADE_BENCH_DIR)/bad_model
define grade900_bad_model
	rm -rf $(GRADE_BAD_MODEL_DIR)/$(1)
	mkdir -p $(GRADE_BAD_MODEL_DIR)/$(1)
	cp -r $(GRADE_SRC)/model $(GRADE_BAD_MODEL_DIR)/$(1)/
	patch -s -p1 -d $(GRADE_BAD_MODEL_DIR)/$(1) < tests/cases/$(1).patch
	python3 scripts/four_state_check.py --design $(GRADE_DESIGN) --config $(GRADE_CONFIG) --tests $(2) $(GRADE_BENCH_FILES) \
	    --bench-file $(GRADE_BAD_MODEL_DIR)/$(1)/model/mcs_model.sv --work $(GRADE_BAD_MODEL_DIR)/$(1)/run \
	    > $(GRADE_BAD_MODEL_DIR)/$(1).txt; status=$$?; cat $(GRADE_BAD_MODEL_DIR)/$(1).txt; \
	    [ $$status -eq 1 ] && grep -q '$(3)' $(GRADE_BAD_MODEL_DIR)/$(1).txt
endef
grade900-bad-models: $(GRADE_SRC)/applied
	$(call grade900_bad_model,eco1_model_cut_parity_read_kept,reset_cfg,^four-state check FAILED: reset_cfg: ERROR .*read of 405 returned)
	$(call grade900_bad_model,eco1_model_counts_kept_in_reset,reset_core,^four-state check FAILED: reset_core: ERROR .*read of 40[45] returned)

.PHONY: grade900-src grade900-bench grade900-bench-locked grade900-bench-base grade900-bound grade900-bad-clear grade900-bad-models
