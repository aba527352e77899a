EQUIV_DIR ?= $(BUILD_DIR)/equiv
EQUIV_WALL_SECONDS ?= 600
EQUIV_STAGES = $(dir $(SYNTH_NETLIST))synth_stages
EQUIV_NETLIST = inputs/netlist.v
EQUIV_CHECK_NETLIST = inputs/netlist_check.v
EQUIV_REFERENCE = inputs/reference.v
EQUIV_HINTS = inputs/stages
EQUIV_JOB = inputs/job.yaml
EQUIV_LOG = eqcheck.log

.PHONY: equiv

# without the stages of synthesis the search can end with no answer
$(EQUIV_STAGES)/hints.lec: $(SYNTH_NETLIST)
	@test -f $@ || { echo "synthesis wrote no stages in $(EQUIV_STAGES)"; exit 1; }

# the checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder and reads everything from inputs/ below it; only its exit 0 passes
equiv: $(BUILD_DIR)/3_1_global.odb $(EQUIV_STAGES)/hints.lec tools/equiv_netlist.tcl tools/equiv_reference.tcl \
        tools/equiv_job.tcl flow/settings.tcl $(RTL_FILES) | $(LOGS_DIR)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	INPUT_DB=$< NETLIST_FILE=$(EQUIV_DIR)/$(EQUIV_NETLIST) CHECK_NETLIST_FILE=$(EQUIV_DIR)/$(EQUIV_CHECK_NETLIST) \
	    $(RUN_LAYOUT) -log $(LOGS_DIR)/equiv_netlist.log tools/equiv_netlist.tcl > /dev/null
	REFERENCE_FILE=$(EQUIV_DIR)/$(EQUIV_REFERENCE) \
	    $(SYNTHESIS) tools/equiv_reference.tcl > $(LOGS_DIR)/equiv_reference.log 2>&1
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/$(EQUIV_HINTS)
	JOB_FILE=$(EQUIV_DIR)/$(EQUIV_JOB) REFERENCE_FILE=$(EQUIV_REFERENCE) CHECK_NETLIST_FILE=$(EQUIV_CHECK_NETLIST) \
	    HINTS_DIR=$(EQUIV_HINTS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) tclsh tools/equiv_job.tcl
	time_file=$(abspath $(LOGS_DIR))/equiv.time; \
	cd $$(realpath $(EQUIV_DIR)) || exit 1; \
	/usr/bin/time -f "%e s, %M kB" -o $$time_file $(EQUIVALENCE) --config $(EQUIV_JOB) > $(EQUIV_LOG) 2>&1; \
	status=$$?; \
	verdict=$$(grep -o 'Verdict: .*' $(EQUIV_LOG) | tail -n 1); \
	echo "$${verdict:-no verdict in $(EQUIV_DIR)/$(EQUIV_LOG)}"; \
	if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q '^Verdict: EQUIVALENT (exit 0)'; then \
	    echo "equivalence check failed, exit $$status"; \
	    exit 1; \
	fi
