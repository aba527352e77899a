# the derivative's bench, on its copy of the 1.4 sources with the three patches
T4_BENCH_DIR := $(T4_DIR)/bench
T4_LOCKED_BENCH_FILES := $(foreach file,$(BENCH_FILE_NAMES),--bench-file $(LP_SRC)/$(file))

t4_runs = $(patsubst +test=%,%,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"])' $(1)))

# bench runs FOLDER OPTIONS: every run of the derivative's description in a check of its own, one at a time because
# each simulation takes 4 threads; the table gives each run's end and cycles
define t4_bench_runs
	[ $(words $(call t4_runs,$(T4_DESIGN))) -gt 0 ]
	rm -rf $(1)
	mkdir -p $(1)
	for run in $(call t4_runs,$(T4_DESIGN)); do \
	    python3 scripts/four_state_check.py --design $(T4_DESIGN) --config $(T4_CONFIG) $(2) --tests $$run --work $(1)/$$run \
	        > $(1)/$$run.txt 2>&1; echo $$? > $(1)/$$run.status; \
	done
	for run in $(call t4_runs,$(T4_DESIGN)); do \
	    if [ "$$(cat $(1)/$$run.status)" = 0 ]; then \
	        printf '%-40s pass  %s cycles\n' $$run "$$(sed -n 's/^FIGURE cycles //p' $(1)/$$run/$$run.log)"; \
	    else \
	        printf '%-40s FAIL  %s\n' $$run "$$(tail -n 1 $(1)/$$run.txt)"; \
	    fi; \
	done > $(1).txt
	cat $(1).txt
endef

# every run must pass
table4k-bench: $(T4_SRC)/applied
	$(call t4_bench_runs,$(T4_BENCH_DIR)/runs,)
	[ $$(grep -c '^[a-z_,]* *pass ' $(T4_BENCH_DIR)/runs.txt) -eq $(words $(call t4_runs,$(T4_DESIGN))) ]

# The locked 1.4 bench drives 160 bits of the 192-bit arr_group. Both simulators only warn at the connection, so
# the run fails once the undriven fields of inputs 13 to 15 reach a lookup.
T4_LOCKED_DIR := $(T4_BENCH_DIR)/locked
table4k-bench-locked: $(T4_SRC)/applied
	rm -rf $(T4_LOCKED_DIR)
	mkdir -p $(T4_LOCKED_DIR)
	python3 scripts/four_state_check.py --design $(T4_DESIGN) --config $(T4_CONFIG) $(T4_LOCKED_BENCH_FILES) \
	    --tests workload --work $(T4_LOCKED_DIR)/run > $(T4_LOCKED_DIR).txt; status=$$?; cat $(T4_LOCKED_DIR).txt; \
	    [ $$status -eq 1 ] && grep -q '^four-state check FAILED: workload: ERROR workload: cycle [0-9]* (slot cycle [0-7]): unknown control output' \
	        $(T4_LOCKED_DIR).txt

# planted faults CASE TEST MESSAGE: a copy of the derivative's RTL with tests/cases/CASE.patch, on which the new test
# TEST must fail alone with MESSAGE
T4_BAD_DIR := $(T4_BENCH_DIR)/bad
comma := ,
define t4_bad_case
	rm -rf $(T4_BAD_DIR)/$(1)
	mkdir -p $(T4_BAD_DIR)/$(1)
	cp -r $(T4_SRC)/rtl $(T4_BAD_DIR)/$(1)/
	patch -s -p1 -d $(T4_BAD_DIR)/$(1) < tests/cases/$(1).patch
	python3 scripts/four_state_check.py --design $(T4_DESIGN) --config $(T4_CONFIG) --rtl $(T4_BAD_DIR)/$(1)/rtl \
	    --tests $(2) --work $(T4_BAD_DIR)/$(1)/run > $(T4_BAD_DIR)/$(1).txt; status=$$?; cat $(T4_BAD_DIR)/$(1).txt; \
	    [ $$status -eq 1 ] && grep -q '^four-state check FAILED: $(2): ERROR $(2): .*$(3)' $(T4_BAD_DIR)/$(1).txt
endef
table4k-bad-cases: $(T4_SRC)/applied
	$(call t4_bad_case,table4k_write_after_read,table_quiet,read of [89a-f][0-9a-f][0-9a-f] returned [0-9a-f]*$(comma) expected)
	$(call t4_bad_case,table4k_forced_write_one_copy,table_traffic,drop notice on input [0-9]* .* with none due)
	$(call t4_bad_case,table4k_merge_kept_same_macro,table_pair,unknown control output)
	$(call t4_bad_case,table4k_alias_decode_wide,table_alias,read of [23][0-9a-f][0-9a-f] returned ffffffff$(comma) expected 00000000)
	$(call t4_bad_case,table4k_reset_write_lands_copy1,table_reset_both,xbar_valid expected [0-9a-f]* seen)
	$(call t4_bad_case,table4k_retry_acked_unwritten,table_reset_core,xbar_valid expected [0-9a-f]* seen)

# window faults CASE TEST MESSAGE: a copy of the derivative's RTL with tests/cases/CASE.patch, on which TEST must
# fail with MESSAGE, and pass with the bench package's two windows widened to release 1.6's 14 and 40 cycles
T4_WINDOW_DIR := $(T4_BENCH_DIR)/window
define t4_window_case
	rm -rf $(T4_WINDOW_DIR)/$(1)
	mkdir -p $(T4_WINDOW_DIR)/$(1)/wide
	cp -r $(T4_SRC)/rtl $(T4_WINDOW_DIR)/$(1)/
	patch -s -p1 -d $(T4_WINDOW_DIR)/$(1) < tests/cases/$(1).patch
	sed -e 's/ABANDON_WINDOW = 5;/ABANDON_WINDOW = 14;/' -e 's/REPEAT_WINDOW = 1;/REPEAT_WINDOW = 40;/' \
	    $(T4_SRC)/tb/mcs_bench_pkg.sv > $(T4_WINDOW_DIR)/$(1)/wide/mcs_bench_pkg.sv
	[ $$(grep -c -e 'ABANDON_WINDOW = 14;' -e 'REPEAT_WINDOW = 40;' $(T4_WINDOW_DIR)/$(1)/wide/mcs_bench_pkg.sv) -eq 2 ]
	python3 scripts/four_state_check.py --design $(T4_DESIGN) --config $(T4_CONFIG) --rtl $(T4_WINDOW_DIR)/$(1)/rtl \
	    --tests $(2) --work $(T4_WINDOW_DIR)/$(1)/run > $(T4_WINDOW_DIR)/$(1).txt; status=$$?; cat $(T4_WINDOW_DIR)/$(1).txt; \
	    [ $$status -eq 1 ] && grep -q '^four-state check FAILED: $(2): ERROR $(2): .*$(3)' $(T4_WINDOW_DIR)/$(1).txt
	python3 scripts/four_state_check.py --design $(T4_DESIGN) --config $(T4_CONFIG) --rtl $(T4_WINDOW_DIR)/$(1)/rtl \
	    --bench-file $(T4_WINDOW_DIR)/$(1)/wide/mcs_bench_pkg.sv --tests $(2) --work $(T4_WINDOW_DIR)/$(1)/wide/run \
	    > $(T4_WINDOW_DIR)/$(1)/wide.txt; status=$$?; cat $(T4_WINDOW_DIR)/$(1)/wide.txt; \
	    [ $$status -eq 0 ] && grep -q '^four-state check passed' $(T4_WINDOW_DIR)/$(1)/wide.txt
endef
table4k-window-cases: $(T4_SRC)/applied
	$(call t4_window_case,table4k_request_seen_late,reset_cfg$(comma)table_reset_cfg,read of 40[45] returned [0-9a-f]*$(comma) expected)
	$(call t4_window_case,table4k_request_kept_after_ack,reset_core$(comma)table_reset_core,arr_ready expected 0000 seen ffff)

.PHONY: table4k-bench table4k-bench-locked table4k-bad-cases table4k-window-cases
