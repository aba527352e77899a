EQUIV_DIR ?= $(BUILD_DIR)/equiv
# the checker parts its wall budget between its searches: at 600 s the search for a relation took 540 s and the
# clear mutant of eco1-equiv-bad ended with no answer at 3 and 4 threads, while at 1,200 and 2,400 s the same job
# found the difference at ctl_rdata[0] in 426 to 633 s on 3 threads beside a sign-off run; a proof that holds
# ends sooner
EQUIV_WALL_SECONDS ?= 2400
EQUIV_STAGES = $(dir $(SYNTH_NETLIST))synth_stages
EQUIV_NETLIST = inputs/netlist.v
EQUIV_CHECK_NETLIST = inputs/netlist_check.v
EQUIV_REFERENCE = inputs/reference.v
EQUIV_HINTS = inputs/stages
EQUIV_JOB = inputs/job.yaml
EQUIV_LOG = eqcheck.log
EQUIV_LOGS ?= $(LOGS_DIR)

.PHONY: equiv eco1-equiv eco1-equiv-bad

# without the stages of synthesis the search can end with no answer
$(EQUIV_STAGES)/hints.lec: $(SYNTH_NETLIST)
	@test -f $@ || { echo "synthesis wrote no stages in $(EQUIV_STAGES)"; exit 1; }

# the checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder and reads everything from inputs/ below it; only its exit 0 passes
EQUIV_DB ?= $(BUILD_DIR)/3_1_global.odb
EQUIV_RTL_FILES ?= $(RTL_FILES)
equiv: $(EQUIV_DB) $(EQUIV_STAGES)/hints.lec tools/equiv_netlist.tcl tools/equiv_reference.tcl \
        tools/equiv_job.tcl flow/settings.tcl $(EQUIV_RTL_FILES) | $(LOGS_DIR)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs $(EQUIV_LOGS)
	INPUT_DB=$< NETLIST_VERILOG='$(EQUIV_NETLIST_VERILOG)' NETLIST_FILE=$(EQUIV_DIR)/$(EQUIV_NETLIST) CHECK_NETLIST_FILE=$(EQUIV_DIR)/$(EQUIV_CHECK_NETLIST) \
	    $(RUN_LAYOUT) -log $(EQUIV_LOGS)/equiv_netlist.log tools/equiv_netlist.tcl > /dev/null
	RTL_FILES='$(EQUIV_RTL_FILES)' REFERENCE_FILE=$(EQUIV_DIR)/$(EQUIV_REFERENCE) \
	    $(SYNTHESIS) tools/equiv_reference.tcl > $(EQUIV_LOGS)/equiv_reference.log 2>&1
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/$(EQUIV_HINTS)
	JOB_FILE=$(EQUIV_DIR)/$(EQUIV_JOB) REFERENCE_FILE=$(EQUIV_REFERENCE) CHECK_NETLIST_FILE=$(EQUIV_CHECK_NETLIST) \
	    HINTS_DIR=$(EQUIV_HINTS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) tclsh tools/equiv_job.tcl
	time_file=$(abspath $(EQUIV_LOGS))/equiv.time; \
	cd $$(realpath $(EQUIV_DIR)) || exit 1; \
	/usr/bin/time -f "%e s, %M kB" -o $$time_file $(EQUIVALENCE) --config $(EQUIV_JOB) > $(EQUIV_LOG) 2>&1; \
	status=$$?; \
	verdict=$$(grep -o 'Verdict: .*' $(EQUIV_LOG) | tail -n 1); \
	echo "$${verdict:-no verdict in $(EQUIV_DIR)/$(EQUIV_LOG)}"; \
	if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q '^Verdict: EQUIVALENT (exit 0)'; then \
	    echo "equivalence check failed, exit $$status"; \
	    exit 1; \
	fi

# the reference netlist of ECO 1 against the patched RTL, with the stages of its own synthesis; sign-off's
# equivalence check compares the ECO layout with that netlist, so the two close the chain to the RTL
eco1-equiv: $(ECO_DIR)/synth.v
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_DB=$(ECO_DIR)/synth.v EQUIV_LOGS=$(ECO_DIR)/logs \
	    EQUIV_NETLIST_VERILOG=$(ECO_DIR)/synth.v EQUIV_STAGES=$(ECO_DIR)/synth_stages EQUIV_RTL_FILES='$(ECO_RTL_FILES)'

# the same check must find the mutant whose clear drops that edge's increment, and say so: a check that ends
# with no answer does not count as finding it
ECO_EQUIV_BAD_SRC := $(ECO_DIR)/equiv_bad_src
eco1-equiv-bad: $(ECO_SRC)/applied $(ECO_DIR)/synth.v tests/cases/eco1_clear_ignores_increment.patch
	rm -rf $(ECO_EQUIV_BAD_SRC)
	mkdir -p $(ECO_EQUIV_BAD_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_EQUIV_BAD_SRC)/
	patch -s -p1 -d $(ECO_EQUIV_BAD_SRC) < tests/cases/eco1_clear_ignores_increment.patch
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(ECO_DIR)/equiv_bad EQUIV_DB=$(ECO_DIR)/synth.v \
	    EQUIV_LOGS=$(ECO_DIR)/logs_equiv_bad EQUIV_NETLIST_VERILOG=$(ECO_DIR)/synth.v \
	    EQUIV_STAGES=$(ECO_DIR)/synth_stages \
	    EQUIV_RTL_FILES='$(patsubst $(ECO_SRC)/%,$(ECO_EQUIV_BAD_SRC)/%,$(ECO_RTL_FILES))' > $(ECO_DIR)/equiv_bad.txt 2>&1; \
	    status=$$?; tail -n 2 $(ECO_DIR)/equiv_bad.txt; \
	    [ $$status -ne 0 ] && grep -q '^Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_DIR)/equiv_bad.txt
