# the grade's bench, on the grade's copy of the mended sources
C9_BENCH_DIR := $(C9_DIR)/bench
C9_BENCH_FILES := $(foreach file,$(BENCH_FILE_NAMES),--bench-file $(C9_FIX_SRC)/$(file))
C9_BOUND_FILES := $(C9_BENCH_FILES) --bench-file $(C9_FIX_SRC)/tb/mcs_counter_check.sv
C9_LOCKED_BENCH_FILES := $(foreach file,$(BENCH_FILE_NAMES),--bench-file $(LP_SRC)/$(file))

# the runs of a design description, +test= taken off
c9_runs = $(patsubst +test=%,%,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"])' $(1)))

# bench runs DESIGN FOLDER OPTIONS: every run of the design description in a check of its own under the grade's
# configuration, one at a time because each simulation takes 4 threads, so a failing run does not stop the
# others; the table gives each run's end and cycles
define c9_bench_runs
	[ $(words $(call c9_runs,$(1))) -gt 0 ]
	rm -rf $(2)
	mkdir -p $(2)
	for run in $(call c9_runs,$(1)); do \
	    python3 scripts/four_state_check.py --design $(1) --config $(C9_CONFIG) $(3) --tests $$run --work $(2)/$$run \
	        > $(2)/$$run.txt 2>&1; echo $$? > $(2)/$$run.status; \
	done
	for run in $(call c9_runs,$(1)); do \
	    if [ "$$(cat $(2)/$$run.status)" = 0 ]; then \
	        limit=$$(sed -n 's/^watchdog: \([0-9]*\) cycles$$/\1/p' $(2)/$$run/$$run.log); \
	        printf '%-22s pass  %s cycles%s\n' $$run "$$(sed -n 's/^FIGURE cycles //p' $(2)/$$run/$$run.log)" "$${limit:+ of $$limit}"; \
	    else \
	        printf '%-22s FAIL  %s\n' $$run "$$(tail -n 1 $(2)/$$run.txt)"; \
	    fi; \
	done > $(2).txt
	cat $(2).txt
endef

# the grade's bench at the grade's clock; every run must pass
compact900-bench: $(C9_FIX_SRC)/applied
	$(call c9_bench_runs,$(C9_DESIGN),$(C9_BENCH_DIR)/grade,)
	[ $$(grep -c '^[a-z_,]* *pass ' $(C9_BENCH_DIR)/grade.txt) -eq $(words $(call c9_runs,$(C9_DESIGN))) ]

# the locked 1.4 bench at the grade's clock on the grade as released, which must still stop drops at its watchdog
# of 20,000 cycles while every other run passes
compact900-bench-locked: $(C9_SRC)/applied
	$(call c9_bench_runs,$(C9_LOCKED_DESIGN),$(C9_BENCH_DIR)/locked,$(C9_LOCKED_BENCH_FILES))
	grep -q '^drops *FAIL .*watchdog: test still running after 20000 cycles' $(C9_BENCH_DIR)/locked.txt
	[ $$(grep -c '^[a-z_,]* *pass ' $(C9_BENCH_DIR)/locked.txt) -eq $$(($(words $(call c9_runs,$(C9_LOCKED_DESIGN))) - 1)) ]

# the grade's bench at the 1.25 ns clock of release 1.4, where its limits are those of the locked bench
compact900-bench-base: $(C9_FIX_SRC)/applied
	$(call c9_bench_runs,$(FIX_DESIGN),$(C9_BENCH_DIR)/base,$(C9_BENCH_FILES))
	[ $$(grep -c '^[a-z_,]* *pass ' $(C9_BENCH_DIR)/base.txt) -eq $(words $(call c9_runs,$(FIX_DESIGN))) ]

# the grade's bench with the bound counter check at the grade's clock
compact900-bound: $(C9_FIX_SRC)/applied
	python3 scripts/four_state_check.py --design $(C9_DESIGN) --config $(C9_CONFIG) --extra-bench \
	    $(C9_BOUND_FILES) --tests drops reset_cfg --work $(C9_BENCH_DIR)/bound

# the clear that ignores the increment, as in eco1-bad-clear, on the grade's copy at the grade's clock; drops
# must fail in the bound check and at the pins
C9_BAD_CLEAR_DIR := $(C9_BENCH_DIR)/bad_clear
compact900-bad-clear: $(C9_FIX_SRC)/applied
	rm -rf $(C9_BAD_CLEAR_DIR)
	mkdir -p $(C9_BAD_CLEAR_DIR)
	cp -r $(C9_FIX_SRC)/rtl $(C9_BAD_CLEAR_DIR)/
	patch -s -p1 -d $(C9_BAD_CLEAR_DIR) < tests/cases/eco1_clear_ignores_increment.patch
	python3 scripts/four_state_check.py --design $(C9_DESIGN) --config $(C9_CONFIG) --extra-bench \
	    $(C9_BOUND_FILES) --rtl $(C9_BAD_CLEAR_DIR)/rtl --tests drops --work $(C9_BAD_CLEAR_DIR)/run \
	    > $(C9_BAD_CLEAR_DIR).txt; status=$$?; cat $(C9_BAD_CLEAR_DIR).txt; \
	    [ $$status -eq 1 ] && grep -q '^four-state check FAILED: drops: .*counter check: ZERO_DROPS 0 after [0-9]* with increment [12]' \
	        $(C9_BAD_CLEAR_DIR).txt && grep -q '^ERROR drops: .*read of 40[45] returned' $(C9_BAD_CLEAR_DIR)/run/drops.log

# the two wrong models of the counters, as in eco1-bad-models, on the grade's copy at the grade's clock
C9_BAD_MODEL_DIR := $(C9_BENCH_DIR)/bad_model
define c9_bad_model
	rm -rf $(C9_BAD_MODEL_DIR)/$(1)
	mkdir -p $(C9_BAD_MODEL_DIR)/$(1)
	cp -r $(C9_FIX_SRC)/model $(C9_BAD_MODEL_DIR)/$(1)/
	patch -s -p1 -d $(C9_BAD_MODEL_DIR)/$(1) < tests/cases/$(1).patch
	python3 scripts/four_state_check.py --design $(C9_DESIGN) --config $(C9_CONFIG) --tests $(2) $(C9_BENCH_FILES) \
	    --bench-file $(C9_BAD_MODEL_DIR)/$(1)/model/mcs_model.sv --work $(C9_BAD_MODEL_DIR)/$(1)/run \
	    > $(C9_BAD_MODEL_DIR)/$(1).txt; status=$$?; cat $(C9_BAD_MODEL_DIR)/$(1).txt; \
	    [ $$status -eq 1 ] && grep -q '$(3)' $(C9_BAD_MODEL_DIR)/$(1).txt
endef
compact900-bad-models: $(C9_FIX_SRC)/applied
	$(call c9_bad_model,eco1_model_cut_parity_read_kept,reset_cfg,^four-state check FAILED: reset_cfg: ERROR .*read of 405 returned)
	$(call c9_bad_model,eco1_model_counts_kept_in_reset,reset_core,^four-state check FAILED: reset_core: ERROR .*read of 40[45] returned)

.PHONY: compact900-bench compact900-bench-locked compact900-bench-base compact900-bound compact900-bad-clear compact900-bad-models

# the workload's measuring phase at the grade's clock and each RAM's accesses in it, from the grade's bench;
# compact900/power_window.txt is committed from this rule
C9_POWER_WINDOW_DIR := $(C9_DIR)/power_window
compact900-power-window: $(C9_FIX_SRC)/applied tests/power_window.sv scripts/power_window.py
	python3 scripts/power_window.py --design $(C9_DESIGN) --probe tests/power_window.sv \
	    $(foreach model,$(POWER_WINDOW_MODELS),--model $(model)) --work $(C9_POWER_WINDOW_DIR) \
	    --output $(C9_DIR)/power_window.txt --config $(C9_CONFIG) --rule "make compact900-power-window"
	diff $(C9_DIR)/power_window.txt compact900/power_window.txt

# a configuration whose window starts a cycle late must fail the window's check
compact900-power-window-bad: $(C9_FIX_SRC)/applied tests/power_window.sv scripts/power_window.py
	mkdir -p $(C9_POWER_WINDOW_DIR)
	sed 's/^from_ns = 2265.144$$/from_ns = 2266.255/' $(C9_CONFIG) > $(C9_POWER_WINDOW_DIR)/late.toml
	python3 scripts/power_window.py --design $(C9_DESIGN) --probe tests/power_window.sv \
	    $(foreach model,$(POWER_WINDOW_MODELS),--model $(model)) --work $(C9_POWER_WINDOW_DIR)/late \
	    --output $(C9_POWER_WINDOW_DIR)/late.txt --config $(C9_POWER_WINDOW_DIR)/late.toml > $(C9_POWER_WINDOW_DIR)/late.log; \
	    status=$$?; tail -n 1 $(C9_POWER_WINDOW_DIR)/late.log; \
	    [ $$status -eq 1 ] && grep -q '^power window FAILED: $(C9_POWER_WINDOW_DIR)/late.toml judges 2266.255 to 3563.96 ns' \
	        $(C9_POWER_WINDOW_DIR)/late.log

.PHONY: compact900-power-window compact900-power-window-bad
