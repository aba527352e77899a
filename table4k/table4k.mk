# release 1.7: release 1.4's function with a 4,096-group table, each copy in one 256x256 macro, in build folders
# of its own; the sources are the locked 1.4 copy with the derivative's model, RTL and bench patches
T4_DIR := build/table4k
T4_SRC := $(T4_DIR)/src
T4_BENCH_PATCHES := $(wildcard table4k/model.patch table4k/tb.patch)
T4_DESIGN := table4k/design.json
T4_CONFIG := signoff/mcs_4k.toml

include table4k/bench.mk

# the RTL and the model and bench are copied apart, so that a bench change leaves the RTL's files and the
# layout built from them as they are
$(T4_SRC)/rtl_applied: $(LP_SRC)/applied table4k/rtl.patch
	rm -rf $(T4_SRC)/rtl $@
	mkdir -p $(T4_SRC)
	cp -r $(LP_SRC)/rtl $(T4_SRC)/
	patch -s -p1 -d $(T4_SRC) < table4k/rtl.patch
	touch $@
$(T4_SRC)/bench_applied: $(LP_SRC)/applied $(T4_BENCH_PATCHES)
	rm -rf $(T4_SRC)/model $(T4_SRC)/tb $@
	mkdir -p $(T4_SRC)
	cp -r $(LP_SRC)/model $(LP_SRC)/tb $(T4_SRC)/
	for patch in $(T4_BENCH_PATCHES); do patch -s -p1 -d $(T4_SRC) < $$patch || exit 1; done
	touch $@
$(T4_SRC)/applied: $(T4_SRC)/rtl_applied $(T4_SRC)/bench_applied
	touch $@
table4k-src: $(T4_SRC)/applied
.PHONY: table4k-src

# the layout without spares, from whose placement the spare sites come, and the layout with spares and RAM
# gates, on the L of the RTL freeze with the derivative's own settings and the table macros' derates read after
# each mode's constraints; build folders and stages as mcs_lp's
T4_LAYOUT := build/mcs_4k
T4_BARE := build/mcs_4k_bare
T4_STAGE := 7_eco
T4_SETTINGS := flow/settings_4k.tcl
T4_EXTRA_SDC := constraints/mcs_4k_tables.sdc
T4_SPARE_SITES := table4k/spare_clusters.txt
T4_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(T4_DESIGN))
T4_MACROS := fakeram7_256x34 fakeram7_256x256
T4_GDS_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach master,$(T4_MACROS),$(PLATFORM_DIR)/lef/$(master).lef)
t4_make = $(MAKE) --no-print-directory BUILD_DIR=$(1) REPORTS_DIR=$(1)/reports LOGS_DIR=$(1)/logs \
    VIEWS_DIR=$(1)/views OWN_DIR=$(1)/own RTL_FILES='$(T4_RTL_FILES)' GRADE_SETTINGS=$(T4_SETTINGS) \
    GRADE_SETTINGS_SOURCES=flow/settings_lp.tcl EXTRA_SDC_FILES=$(T4_EXTRA_SDC) GDS_LEF_FILES='$(T4_GDS_LEF_FILES)' \
    PLACE_INPUT_STAGE=2_7_ram_gates RELEASE_STAGE=$(T4_STAGE) RELEASE_DESIGN=$(T4_DESIGN) RELEASE_CONFIG=$(T4_CONFIG) \
    OUTLINE_SETTINGS='flow/settings.tcl $(T4_SETTINGS)' NOTCH_DIR=$(1)/notch_route MODEL_CHECK_DIR=$(1)/model_check \
    LEAKAGE_DIR=$(1)/reports
T4_BARE_MAKE = $(call t4_make,$(T4_BARE)) RAM_GATES_INPUT_STAGE=2_5_pins
T4_MAKE = $(call t4_make,$(T4_LAYOUT)) SPARE_SITES=$(T4_SPARE_SITES)

table4k-bare-place: $(T4_SRC)/applied
	$(T4_BARE_MAKE) place
.PHONY: table4k-bare-place

# cluster sites with 1.4's floors from the derivative's placement without spares; table4k/spare_clusters.txt and
# table4k/spare_reach.txt are committed from this rule, which must give the committed sites again
T4_SPARE_DIR := $(T4_DIR)/spare_sites
table4k-spare-sites: $(T4_SRC)/applied flow/spare_sites.tcl flow/spare_settings.tcl
	$(T4_BARE_MAKE) place
	mkdir -p $(T4_SPARE_DIR)
	GRADE_SETTINGS=$(T4_SETTINGS) INPUT_DB=$(T4_BARE)/3_2_detail.odb OUTPUT_SITES=$(T4_SPARE_DIR)/clusters.txt \
	    OUTPUT_REACH=table4k/spare_reach.txt TIMING_CORNERS=slow \
	    $(RUN_LAYOUT) -log $(T4_SPARE_DIR)/spare_sites.log flow/spare_sites.tcl > /dev/null
	diff $(T4_SPARE_DIR)/clusters.txt $(T4_SPARE_SITES)
.PHONY: table4k-spare-sites

table4k-synth: $(T4_SRC)/applied
	$(T4_MAKE) synth
table4k-place: $(T4_SRC)/applied
	$(T4_MAKE) place
table4k-cts: $(T4_SRC)/applied
	$(T4_MAKE) cts
table4k-route: $(T4_SRC)/applied
	$(T4_MAKE) route
table4k-layout: $(T4_SRC)/applied
	$(T4_MAKE) $(T4_LAYOUT)/$(T4_STAGE).odb $(T4_LAYOUT)/$(T4_STAGE).gds eco-reports
.PHONY: table4k-synth table4k-place table4k-cts table4k-route table4k-layout

# constraints in both modes, endpoints, macros and supplies on the placed database, as for the base; the
# 256x32 is loaded by its Liberty alone
table4k-ci-flow: $(T4_SRC)/applied
	$(T4_MAKE) ci-flow CHECK_LIBERTY_ONLY=fakeram7_256x32
.PHONY: table4k-ci-flow

# the three hazards of the RAM gates on the placed and the routed layout, each corner in a session of its own;
# the macro inputs take in the merge register's path to wd_in and the read data the lookup's 16:1 select
T4_RAM_TIMING := $(T4_LAYOUT)/ram_timing
define t4_ram_timing
$(T4_RAM_TIMING)/$(1)_$(2).txt: $(T4_LAYOUT)/$(1).odb flow/ram_timing.tcl $(FLOW_COMMON) flow/settings_lp.tcl $(T4_SETTINGS) \
        $(CONSTRAINTS) $(3)
	mkdir -p $(T4_RAM_TIMING)
	GRADE_SETTINGS=$(T4_SETTINGS) EXTRA_SDC_FILES=$(T4_EXTRA_SDC) INPUT_DB=$(T4_LAYOUT)/$(1).odb SPEF_FILE=$(3) \
	    SDC_FILE=$(SDC_FILE) TIMING_CORNERS=$(2) OUTPUT_REPORT=$$@ \
	    $(RUN_LAYOUT) -log $(T4_RAM_TIMING)/$(1)_$(2).log flow/ram_timing.tcl > /dev/null
endef
$(foreach corner,$(REPAIR_CORNERS),$(eval $(call t4_ram_timing,3_2_detail,$(corner),))\
    $(eval $(call t4_ram_timing,$(T4_STAGE),$(corner),$(T4_LAYOUT)/$(T4_STAGE)_$(corner).spef)))
table4k-ram-timing: $(foreach stage,3_2_detail $(T4_STAGE),$(foreach corner,$(REPAIR_CORNERS),$(T4_RAM_TIMING)/$(stage)_$(corner).txt))
	for file in $^; do echo "$$file"; cat $$file; done
.PHONY: table4k-ram-timing

# the floorplan check on the derivative's floorplan and placement, at its own utilization
table4k-outline: $(T4_SRC)/applied
	$(T4_MAKE) outline FINAL_STAGE=3_2_detail
.PHONY: table4k-outline

# congestion of the placement by region against release 1.4's, from a global route of a copy of the placed
# database, and the map of M2 to M4
T4_CONGESTION_LEFS := $(foreach master,$(T4_MACROS),--lef $(PLATFORM_DIR)/lef/$(master).lef)
$(CONGESTION_DIR)/mcs_4k/guides.txt: $(T4_LAYOUT)/3_2_detail.odb flow/congestion.tcl $(FLOW_COMMON) flow/settings_lp.tcl $(T4_SETTINGS) \
        $(T4_EXTRA_SDC)
	rm -rf $(CONGESTION_DIR)/mcs_4k
	mkdir -p $(CONGESTION_DIR)/mcs_4k
	GRADE_SETTINGS=$(T4_SETTINGS) EXTRA_SDC_FILES=$(T4_EXTRA_SDC) INPUT_DB=$(T4_LAYOUT)/3_2_detail.odb \
	    OUTPUT_DIR=$(CONGESTION_DIR)/mcs_4k SDC_FILE=$(SDC_FILE) TIMING_CORNERS=slow REPORTS_DIR=$(CONGESTION_DIR)/mcs_4k \
	    $(RUN_LAYOUT) -log $(CONGESTION_DIR)/mcs_4k/congestion.log flow/congestion.tcl > /dev/null
table4k-congestion: $(CONGESTION_DIR)/mcs_4k/guides.txt $(CONGESTION_DIR)/lp/guides.txt scripts/congestion_regions.py
	python3 scripts/congestion_regions.py --def $(T4_LAYOUT)/3_2_detail.def --guides $(CONGESTION_DIR)/mcs_4k/guides.txt \
	    --overflow $(CONGESTION_DIR)/mcs_4k/first_round.rpt --against $(LP_LAYOUT)/3_2_detail.def $(CONGESTION_DIR)/lp/guides.txt \
	    'release 1.4' --tech $(TECH_LEF) $(CONGESTION_LEFS) $(T4_CONGESTION_LEFS) --label mcs_4k \
	    --image $(CONGESTION_DIR)/mcs_4k/map.png > $(CONGESTION_DIR)/mcs_4k/regions.txt; \
	    status=$$?; cat $(CONGESTION_DIR)/mcs_4k/regions.txt; exit $$status
.PHONY: table4k-congestion

# the workload's measuring phase and each RAM's accesses in it, from the derivative's bench; the configuration's
# window must match it, and table4k/power_window.txt is committed from this rule
T4_POWER_WINDOW_MODELS := models/fakeram7_256x256.sv models/fakeram7_256x34.sv \
    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
table4k-power-window: $(T4_SRC)/applied tests/power_window_4k.sv scripts/power_window.py
	python3 scripts/power_window.py --design $(T4_DESIGN) --probe tests/power_window_4k.sv --rams 18 \
	    $(foreach model,$(T4_POWER_WINDOW_MODELS),--model $(model)) --work build/power_window/table4k \
	    --output build/power_window/table4k.txt --config $(T4_CONFIG) --rule 'make table4k-power-window'
	diff build/power_window/table4k.txt table4k/power_window.txt
.PHONY: table4k-power-window

# the base's probe, which counts the 256x32 wrappers, must fail on the derivative's 18 RAMs
table4k-power-window-bad: $(T4_SRC)/applied tests/power_window.sv scripts/power_window.py
	mkdir -p build/power_window
	python3 scripts/power_window.py --design $(T4_DESIGN) --probe tests/power_window.sv --rams 18 \
	    $(foreach model,$(T4_POWER_WINDOW_MODELS),--model $(model)) --work build/power_window/table4k_bad \
	    --output build/power_window/table4k_bad.txt > build/power_window/table4k_bad.log; \
	    status=$$?; tail -n 1 build/power_window/table4k_bad.log; \
	    [ $$status -eq 1 ] && grep -q '^power window FAILED: the run counted 16 RAMs, not 18' build/power_window/table4k_bad.log
.PHONY: table4k-power-window-bad

# equivalence of the derivative's RTL copy with its placed netlist (scan stitched), and with the last netlist,
# the one that the routed layout's repairs wrote, without fill and taps
table4k-equiv: $(T4_SRC)/applied
	$(T4_MAKE) equiv
table4k-equiv-final: $(T4_SRC)/applied
	$(T4_MAKE) equiv EQUIV_DB=$(T4_LAYOUT)/$(T4_STAGE).v EQUIV_NETLIST_VERILOG=$(T4_LAYOUT)/$(T4_STAGE).v \
	    EQUIV_DIR=$(T4_LAYOUT)/equiv_final EQUIV_LOGS=$(T4_LAYOUT)/logs_equiv_final
.PHONY: table4k-equiv table4k-equiv-final
