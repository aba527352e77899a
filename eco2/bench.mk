# bench of ECO 2 on the patched copy in $(ECO2_SRC)
ECO2_DESIGN := eco2/design.json
ECO2_CONFIG := signoff/mcs_eco2.toml
ECO2_BENCH_DIR := $(ECO2_DIR)/bench
ECO2_RUNS = $(patsubst +test=%,%,$(shell python3 -c 'import json; print(*json.load(open("$(ECO2_DESIGN)"))["bench"]["plusargs"])'))

# every run in a check of its own, two at a time, so a failing run does not stop the others
eco2-bench: $(ECO2_SRC)/applied
	[ $(words $(ECO2_RUNS)) -gt 0 ]
	rm -rf $(ECO2_BENCH_DIR)
	mkdir -p $(ECO2_BENCH_DIR)
	echo $(ECO2_RUNS) | tr ' ' '\n' | xargs -P 2 -I RUN sh -c 'python3 scripts/four_state_check.py --design $(ECO2_DESIGN) \
	    --config $(ECO2_CONFIG) --tests RUN --work $(ECO2_BENCH_DIR)/RUN > $(ECO2_BENCH_DIR)/RUN.txt 2>&1; \
	    echo $$? > $(ECO2_BENCH_DIR)/RUN.status'
	for run in $(ECO2_RUNS); do \
	    if [ "$$(cat $(ECO2_BENCH_DIR)/$$run.status)" = 0 ]; then \
	        printf '%-14s pass  %s\n' $$run "$$(sed -n 's/^FIGURE cycles //p' $(ECO2_BENCH_DIR)/$$run/$$run.log) cycles"; \
	    else \
	        printf '%-14s FAIL  %s\n' $$run "$$(tail -n 1 $(ECO2_BENCH_DIR)/$$run.txt)"; \
	    fi; \
	done > $(ECO2_BENCH_DIR).txt
	cat $(ECO2_BENCH_DIR).txt
	[ $$(grep -c '^[a-z_,]* *pass ' $(ECO2_BENCH_DIR).txt) -eq $(words $(ECO2_RUNS)) ]

# bad case NAME, MESSAGE: the patch tests/cases/NAME.patch on a copy of the ECO 2 RTL and model, under which
# input_disable must fail with MESSAGE
ECO2_BAD_DIR := $(ECO2_DIR)/bench_bad
define eco2_bad_case
	rm -rf $(ECO2_BAD_DIR)/$(1)
	mkdir -p $(ECO2_BAD_DIR)/$(1)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_BAD_DIR)/$(1)/
	patch -s -p1 -d $(ECO2_BAD_DIR)/$(1) < tests/cases/$(1).patch
	python3 scripts/four_state_check.py --design $(ECO2_DESIGN) --config $(ECO2_CONFIG) --rtl $(ECO2_BAD_DIR)/$(1)/rtl \
	    --bench-file $(ECO2_BAD_DIR)/$(1)/model/mcs_model.sv --tests input_disable --work $(ECO2_BAD_DIR)/$(1)/run \
	    > $(ECO2_BAD_DIR)/$(1).txt; status=$$?; cat $(ECO2_BAD_DIR)/$(1).txt; \
	    [ $$status -eq 1 ] && grep -q '$(2)' $(ECO2_BAD_DIR)/$(1).txt
endef

# Input 5's disable bit is ignored, so its arr_ready stays high beside the model's. Its disable reaching
# arr_ready three edges late passes the model, which places the write at any edge before ctl_ack, and is caught by
# the comparison with ARRIVAL_ENABLE. A disable that also holds the next input, in the RTL and the model alike,
# leaves only the rate check to catch it.
eco2-bad-disable: $(ECO2_SRC)/applied
	$(call eco2_bad_case,eco2_disable_ignores_input,^four-state check FAILED: input_disable: ERROR .*arr_ready expected [0-9a-f]* seen [0-9a-f]*$$)
	$(call eco2_bad_case,eco2_disable_late,^four-state check FAILED: input_disable: ERROR .*fell [0-9]* cycles after ctl_req through INPUT_DISABLE and [0-9]* through ARRIVAL_ENABLE)
	$(call eco2_bad_case,eco2_disable_spills,^four-state check FAILED: input_disable: ERROR .*input [0-9]* took [0-9]* cells in [0-9]* slots while INPUT_DISABLE held)

.PHONY: eco2-bench eco2-bad-disable
