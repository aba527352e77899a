# the mended copy's bench
FIX_BENCH_DIR := $(FIX_DIR)/bench
FIX_CONFIG := signoff/mcs_lp.toml

fix_runs = $(patsubst +test=%,%,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"])' $(1)))

# bench runs DESIGN CONFIG FOLDER OPTIONS: every run of a description in a check of its own, one at a time
# because each simulation takes 4 threads; the table gives each run's end and cycles
define fix_bench_runs
	[ $(words $(call fix_runs,$(1))) -gt 0 ]
	rm -rf $(3)
	mkdir -p $(3)
	for run in $(call fix_runs,$(1)); do \
	    python3 scripts/four_state_check.py --design $(1) --config $(2) $(4) --tests $$run --work $(3)/$$run \
	        > $(3)/$$run.txt 2>&1; echo $$? > $(3)/$$run.status; \
	done
	for run in $(call fix_runs,$(1)); do \
	    if [ "$$(cat $(3)/$$run.status)" = 0 ]; then \
	        printf '%-40s pass  %s cycles\n' $$run "$$(sed -n 's/^FIGURE cycles //p' $(3)/$$run/$$run.log)"; \
	    else \
	        printf '%-40s FAIL  %s\n' $$run "$$(tail -n 1 $(3)/$$run.txt)"; \
	    fi; \
	done > $(3).txt
	cat $(3).txt
endef

# every run must pass
fixes-bench: $(FIX_SRC)/applied
	$(call fix_bench_runs,$(FIX_DESIGN),$(FIX_CONFIG),$(FIX_BENCH_DIR)/runs,)
	[ $$(grep -c '^[a-z_,]* *pass ' $(FIX_BENCH_DIR)/runs.txt) -eq $(words $(call fix_runs,$(FIX_DESIGN))) ]
.PHONY: fixes-bench

# one run of the mended copy: make fixes-run RUN=NAME
fixes-run: $(FIX_SRC)/applied
	mkdir -p $(FIX_BENCH_DIR)/one
	python3 scripts/four_state_check.py --design $(FIX_DESIGN) --config $(FIX_CONFIG) --tests $(RUN) \
	    --work $(FIX_BENCH_DIR)/one/$(RUN) $(RUN_OPTIONS)
.PHONY: fixes-run

# one run of the derivative with the mended bench: make fixes-table4k-run RUN=NAME
fixes-table4k-run: table4k-src
	mkdir -p $(FIX_BENCH_DIR)/table4k
	python3 scripts/four_state_check.py --design $(T4_DESIGN) --config $(T4_CONFIG) --tests $(RUN) \
	    --work $(FIX_BENCH_DIR)/table4k/$(RUN) $(RUN_OPTIONS)
.PHONY: fixes-table4k-run

# the derivative's RTL without the EMPTY mend
FIX_BEFORE_DIR := $(FIX_DIR)/before
$(FIX_BEFORE_DIR)/table4k/rtl_applied: $(LP_SRC)/applied table4k/rtl.patch
	rm -rf $(FIX_BEFORE_DIR)/table4k/rtl $@
	mkdir -p $(FIX_BEFORE_DIR)/table4k
	cp -r $(LP_SRC)/rtl $(FIX_BEFORE_DIR)/table4k/
	patch -s -p1 -d $(FIX_BEFORE_DIR)/table4k < table4k/rtl.patch
	touch $@

# the grade's description with the 1.4 RTL
FIX_GRADE_BEFORE_DESIGN := $(FIX_BEFORE_DIR)/grade/design.json
$(FIX_GRADE_BEFORE_DESIGN): $(C9_DESIGN) lp/design.json
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; grade = json.load(open(sys.argv[1])); grade["files"] = json.load(open(sys.argv[2]))["files"]; json.dump(grade, open(sys.argv[3], "w"), indent=2)' \
	    $(C9_DESIGN) lp/design.json $@

# before case NAME DESIGN CONFIG OPTIONS TEST MESSAGE: TEST must fail alone with MESSAGE
define fix_before_case
	rm -rf $(FIX_BEFORE_DIR)/$(1)
	mkdir -p $(FIX_BEFORE_DIR)/$(1)
	python3 scripts/four_state_check.py --design $(2) --config $(3) $(4) --tests $(5) --work $(FIX_BEFORE_DIR)/$(1)/run \
	    > $(FIX_BEFORE_DIR)/$(1).txt; status=$$?; cat $(FIX_BEFORE_DIR)/$(1).txt; \
	    [ $$status -eq 1 ] && grep -q '^four-state check FAILED: $(5): ERROR $(5): .*$(6)' $(FIX_BEFORE_DIR)/$(1).txt
endef

# The two new runs on the 1.4 RTL with the mended bench, empty_sweep on the 1.4 RTL with the grade's bench at
# 1.111 ns, and empty_sweep on the derivative's RTL without the EMPTY mend with the derivative's bench, must fail on
# the faults. The last case runs the 1.4 RTL against a copy of the mended model that leaves a cell in its lookup out
# of EMPTY, as that RTL does, so that the bench's own check of a cell held through the read must find it.
FIX_MENDED_TB := --bench-file $(FIX_SRC)/tb/mcs_bench_pkg.sv --bench-file $(FIX_SRC)/tb/mcs_tb.sv
FIX_MENDED_BENCH := --bench-file $(FIX_SRC)/model/mcs_model.sv $(FIX_MENDED_TB)
FIX_BLIND_MODEL := $(FIX_BEFORE_DIR)/blind_model/mcs_model.sv
fixes-before: $(FIX_SRC)/applied compact900-src table4k-src $(FIX_BEFORE_DIR)/table4k/rtl_applied $(FIX_GRADE_BEFORE_DESIGN)
	$(call fix_before_case,empty_sweep,lp/design.json,$(FIX_CONFIG),$(FIX_MENDED_BENCH),empty_sweep,read of 403 returned [0-9a-f]*$(comma) expected [0-9a-f]*$$)
	$(call fix_before_case,table_reset_sweep,lp/design.json,$(FIX_CONFIG),$(FIX_MENDED_BENCH),table_reset_sweep,xbar_valid expected [0-9a-f]* seen [0-9a-f]*$$)
	$(call fix_before_case,grade_empty_sweep,$(FIX_GRADE_BEFORE_DESIGN),$(C9_CONFIG),,empty_sweep,read of 403 returned [0-9a-f]*$(comma) expected [0-9a-f]*$$)
	$(call fix_before_case,table4k_empty_sweep,$(T4_DESIGN),$(T4_CONFIG),--rtl $(FIX_BEFORE_DIR)/table4k/rtl,empty_sweep,read of 403 returned [0-9a-f]*$(comma) expected [0-9a-f]*$$)
	mkdir -p $(dir $(FIX_BLIND_MODEL))
	sed 's/!input_valid\[i\] && !lookup_valid\[i\] && /!input_valid[i] \&\& /' $(FIX_SRC)/model/mcs_model.sv > $(FIX_BLIND_MODEL)
	[ $$(diff $(FIX_SRC)/model/mcs_model.sv $(FIX_BLIND_MODEL) | grep -c '^>') -eq 1 ]
	$(call fix_before_case,lookup_blind,lp/design.json,$(FIX_CONFIG),$(FIX_MENDED_TB) --bench-file $(FIX_BLIND_MODEL),empty_sweep,EMPTY read [0-9a-f]* with input [0-9]* holding its cell at every edge of the read)
.PHONY: fixes-before

# the mended copy's workload must give the window and RAM accesses of lp/power_window.txt, which the sign-off
# configurations of its layouts judge power in
fixes-power-window: $(FIX_SRC)/applied tests/power_window.sv scripts/power_window.py
	python3 scripts/power_window.py --design $(FIX_DESIGN) --probe tests/power_window.sv \
	    $(foreach model,$(POWER_WINDOW_MODELS),--model $(model)) --work build/power_window/fixes \
	    --output build/power_window/fixes.txt $(foreach config,$(POWER_WINDOW_CONFIGS),--config $(config))
	diff lp/power_window.txt build/power_window/fixes.txt
.PHONY: fixes-power-window
