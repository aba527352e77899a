# release 1.6: release 1.4's function at 900 MHz on the compact L, in build folders of its own. Its sources as
# released are a copy of the 1.4 sources with the grade's bench patch (compact900/design.json), and the grade is
# laid out and signed off from the same patch on the mended copy (fixes/compact900.json). The layout follows
# mcs_compact under the grade's constraints.
C9_DIR := build/compact900
C9_SRC := $(C9_DIR)/src
C9_PATCHES := $(wildcard compact900/model.patch) compact900/tb.patch
C9_LOCKED_DESIGN := compact900/design.json
C9_FIX_SRC := $(FIX_DIR)/compact900/src
C9_DESIGN := fixes/compact900.json
C9_CONFIG := signoff/mcs_compact_900.toml

$(C9_SRC)/applied: $(LP_SRC)/applied $(C9_PATCHES)
	rm -rf $(C9_SRC)
	mkdir -p $(C9_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/model $(LP_SRC)/tb $(C9_SRC)/
	for patch in $(C9_PATCHES); do patch -s -p1 -d $(C9_SRC) < $$patch || exit 1; done
	touch $@
$(C9_FIX_SRC)/applied: $(FIX_SRC)/applied $(C9_PATCHES)
	rm -rf $(C9_FIX_SRC)
	mkdir -p $(C9_FIX_SRC)
	cp -r $(FIX_SRC)/rtl $(FIX_SRC)/model $(FIX_SRC)/tb $(C9_FIX_SRC)/
	for patch in $(C9_PATCHES); do patch -s -p1 -d $(C9_FIX_SRC) < $$patch || exit 1; done
	touch $@
compact900-src: $(C9_SRC)/applied $(C9_FIX_SRC)/applied
.PHONY: compact900-src

# the routed mcs_compact database timed at the grade's clock and constraints, before any layout work of the
# grade: setup endpoints below zero by path class
C9_WORKLIST := $(C9_DIR)/worklist
compact900-worklist: $(COMPACT_LAYOUT)/$(COMPACT_STAGE).odb flow/worklist.tcl scripts/worklist.py
	mkdir -p $(C9_WORKLIST)
	GRADE_SETTINGS=$(COMPACT_SETTINGS) INPUT_DB=$(COMPACT_LAYOUT)/$(COMPACT_STAGE).odb \
	    SPEF_FILE=$(COMPACT_LAYOUT)/$(COMPACT_STAGE)_slow.spef SDC_FILE=constraints/mcs_900_func.sdc TIMING_CORNERS=slow \
	    OUTPUT_JSON=$(C9_WORKLIST)/setup.json OUTPUT_REPORT=$(C9_WORKLIST)/summary.txt \
	    $(RUN_LAYOUT) -log $(C9_WORKLIST)/worklist.log flow/worklist.tcl > /dev/null
	python3 scripts/worklist.py $(C9_WORKLIST)/setup.json --output $(C9_WORKLIST)/worklist.txt
	cat $(C9_WORKLIST)/summary.txt $(C9_WORKLIST)/worklist.txt
.PHONY: compact900-worklist

# the layout without spares, from whose placement the spare sites come, and the layout with spares and RAM
# gates, as mcs_compact's under the grade's constraints and settings
C9_SETTINGS := flow/settings_compact_900.tcl
C9_LAYOUT := build/mcs_compact_900
C9_BARE := build/mcs_compact_900_bare
C9_STAGE := 7_eco
C9_SPARE_SITES := compact900/spare_clusters.txt
c9_make = $(MAKE) --no-print-directory BUILD_DIR=$(1) REPORTS_DIR=$(1)/reports LOGS_DIR=$(1)/logs \
    VIEWS_DIR=$(1)/views OWN_DIR=$(1)/own RTL_FILES='$(FIX_RTL_FILES)' GRADE_SETTINGS=$(C9_SETTINGS) \
    GRADE_SETTINGS_SOURCES='$(COMPACT_SETTINGS) flow/settings_lp.tcl' SDC_FILE=constraints/mcs_900_func.sdc \
    FLOW_SDC_FILE=constraints/mcs_900_flow.sdc VIEWS_SDC_FILE=constraints/mcs_900_views.sdc \
    RELEASE_STAGE=$(C9_STAGE) RELEASE_DESIGN=$(C9_DESIGN) RELEASE_CONFIG=$(C9_CONFIG) MODEL_CORE_PERIOD=1111 \
    NOTCH_DIR=$(1)/notch_route MODEL_CHECK_DIR=$(1)/model_check LEAKAGE_DIR=$(1)/reports
C9_BARE_MAKE = $(call c9_make,$(C9_BARE)) PLACE_INPUT_STAGE=2_7_ram_gates RAM_GATES_INPUT_STAGE=2_5_pins
C9_MAKE = $(call c9_make,$(C9_LAYOUT)) SPARE_SITES=$(C9_SPARE_SITES) PLACE_INPUT_STAGE=2_7_ram_gates \
    OUTLINE_SETTINGS='flow/settings.tcl $(COMPACT_SETTINGS)'

compact900-bare-place: $(FIX_SRC)/applied
	$(C9_BARE_MAKE) place
.PHONY: compact900-bare-place

# cluster sites with 1.4's floors from the grade's placement without spares; compact900/spare_clusters.txt and
# compact900/spare_reach.txt are committed from this rule, which must give the committed sites again
compact900-spare-sites: $(FIX_SRC)/applied flow/spare_sites.tcl flow/spare_settings.tcl
	$(C9_BARE_MAKE) place
	mkdir -p build/compact900_spare_sites
	GRADE_SETTINGS=$(C9_SETTINGS) INPUT_DB=$(C9_BARE)/3_2_detail.odb OUTPUT_SITES=build/compact900_spare_sites/clusters.txt \
	    OUTPUT_REACH=compact900/spare_reach.txt TIMING_CORNERS=slow \
	    $(RUN_LAYOUT) -log build/compact900_spare_sites/spare_sites.log flow/spare_sites.tcl > /dev/null
	diff build/compact900_spare_sites/clusters.txt $(C9_SPARE_SITES)
.PHONY: compact900-spare-sites

compact900-synth: $(FIX_SRC)/applied
	$(C9_MAKE) synth
compact900-place: $(FIX_SRC)/applied
	$(C9_MAKE) place
compact900-cts: $(FIX_SRC)/applied
	$(C9_MAKE) cts
compact900-route: $(FIX_SRC)/applied
	$(C9_MAKE) route
compact900-layout: $(FIX_SRC)/applied
	$(C9_MAKE) $(C9_LAYOUT)/$(C9_STAGE).odb $(C9_LAYOUT)/$(C9_STAGE).gds eco-reports
.PHONY: compact900-synth compact900-place compact900-cts compact900-route compact900-layout

# the windows of the power basis: the workload's measuring phase on the released 1.1 layout's bench at 1.25 ns
# and on the 1.2 grade's bench at 1.111 ns, which the two window configurations must judge
compact900-power-basis-window: $(ECO_SRC)/applied $(GRADE_SRC)/applied tests/power_window.sv scripts/power_window.py
	python3 scripts/power_window.py --design eco/design.json --probe tests/power_window.sv \
	    $(foreach model,$(POWER_WINDOW_MODELS),--model $(model)) --work build/power_basis/eco1 \
	    --output build/power_basis/eco1.txt --config signoff/mcs_eco1_window.toml
	python3 scripts/power_window.py --design $(GRADE_DESIGN) --probe tests/power_window.sv \
	    $(foreach model,$(POWER_WINDOW_MODELS),--model $(model)) --work build/power_basis/grade900 \
	    --output build/power_basis/grade900.txt --config signoff/mcs_900_window.toml
.PHONY: compact900-power-basis-window

# the three hazards of the RAM gates on the placed and the routed layout at the grade's clock, each corner in a
# session of its own
C9_RAM_TIMING := $(C9_LAYOUT)/ram_timing
define c9_ram_timing
$(C9_RAM_TIMING)/$(1)_$(2).txt: $(C9_LAYOUT)/$(1).odb flow/ram_timing.tcl $(FLOW_COMMON) flow/settings_lp.tcl $(COMPACT_SETTINGS) \
        $(C9_SETTINGS) $(CONSTRAINTS) $(3)
	mkdir -p $(C9_RAM_TIMING)
	GRADE_SETTINGS=$(C9_SETTINGS) INPUT_DB=$(C9_LAYOUT)/$(1).odb SPEF_FILE=$(3) SDC_FILE=constraints/mcs_900_func.sdc \
	    TIMING_CORNERS=$(2) OUTPUT_REPORT=$$@ $(RUN_LAYOUT) -log $(C9_RAM_TIMING)/$(1)_$(2).log flow/ram_timing.tcl > /dev/null
endef
$(foreach corner,$(REPAIR_CORNERS),$(eval $(call c9_ram_timing,3_2_detail,$(corner),))\
    $(eval $(call c9_ram_timing,$(C9_STAGE),$(corner),$(C9_LAYOUT)/$(C9_STAGE)_$(corner).spef)))
compact900-ram-timing: $(foreach stage,3_2_detail $(C9_STAGE),$(foreach corner,$(REPAIR_CORNERS),$(C9_RAM_TIMING)/$(stage)_$(corner).txt))
	for file in $^; do echo "$$file"; cat $$file; done
.PHONY: compact900-ram-timing

# views and own checks as those of mcs_compact, with the abstract compared exactly with mcs_compact's and the
# leakage against release 1.5's
compact900-views: $(FIX_SRC)/applied
	$(C9_MAKE) views $(C9_LAYOUT)/$(C9_STAGE).png
compact900-own-checks: compact900-spare-sites compact900-layout-checks compact900-abstract-compare \
    compact900-leakage-table compact900-spare-report compact900-ram-timing compact900-bound compact900-power-window \
    compact-wire-classes compact-wire-classes-bad
compact900-layout-checks: $(C9_FIX_SRC)/applied
	$(C9_MAKE) $(LAYOUT_OWN_CHECKS)
compact900-abstract-compare: $(FIX_SRC)/applied
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/views/$(DESIGN_TOP).lef
	$(C9_MAKE) $(C9_LAYOUT)/views/$(DESIGN_TOP).lef
	python3 scripts/abstract_compare.py $(COMPACT_LAYOUT)/views/$(DESIGN_TOP).lef $(C9_LAYOUT)/views/$(DESIGN_TOP).lef
compact900-leakage-table: $(FIX_SRC)/applied
	$(COMPACT_MAKE) leakage
	$(C9_MAKE) leakage
	python3 scripts/leakage_table.py $(foreach corner,$(LEAKAGE_CORNERS),mcs_compact/$(corner)=$(COMPACT_LAYOUT)/reports/leakage_$(corner).txt) \
	    $(foreach corner,$(LEAKAGE_CORNERS),mcs_compact_900/$(corner)=$(C9_LAYOUT)/reports/leakage_$(corner).txt)
compact900-spare-report: $(FIX_SRC)/applied
	$(C9_MAKE) spare-report spare-report-bad SPARE_REPORT_FLAGS=--expect-unused
compact900-spare-report-placed: $(FIX_SRC)/applied
	$(C9_MAKE) spare-report spare-report-bad SPARE_REPORT_FLAGS=--expect-unused FINAL_STAGE=3_2_detail
.PHONY: compact900-views compact900-own-checks compact900-layout-checks compact900-abstract-compare \
    compact900-leakage-table compact900-spare-report compact900-spare-report-placed

# each RAM's clock-pin power from sign-off's power by instance against its accesses in the grade's window; the
# run of mcs_compact_900 must have been made first, and a copy with one gate's RAM held open must fail
C9_POWER_DIR := $(C9_LAYOUT)/ram_power
C9_SIGNOFF_INSTANCES := build/signoff/mcs_compact_900/power/instances.tsv
compact900-ram-power: compact900/power_window.txt scripts/ram_clock_power.py
	mkdir -p $(C9_POWER_DIR)
	python3 scripts/ram_clock_power.py $(C9_SIGNOFF_INSTANCES) --window compact900/power_window.txt --gated \
	    > $(C9_POWER_DIR)/table.txt; status=$$?; cat $(C9_POWER_DIR)/table.txt; exit $$status
.PHONY: compact900-ram-power
# held open, the RAM takes 2.69 pJ on each of the window's 1,168 edges in its 1,298.8 ns
C9_HELD_OPEN_W := 0.002419
C9_HELD_OPEN_MW := 2\.419
compact900-ram-power-bad: compact900/power_window.txt scripts/ram_clock_power.py
	mkdir -p $(C9_POWER_DIR)
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 ~ /g_input\[5\]\.u_queue_manager\.u_ram\.u_macro$$/ { $$3 = $(C9_HELD_OPEN_W) } { print }' \
	    $(C9_SIGNOFF_INSTANCES) > $(C9_POWER_DIR)/held_open.tsv
	python3 scripts/ram_clock_power.py $(C9_POWER_DIR)/held_open.tsv --window compact900/power_window.txt --gated \
	    > $(C9_POWER_DIR)/held_open.txt; status=$$?; cat $(C9_POWER_DIR)/held_open.txt; \
	    [ $$status -eq 1 ] && [ $$(grep -c '^ram clock power FAILED' $(C9_POWER_DIR)/held_open.txt) -eq 1 ] && \
	    grep -q '^ram clock power FAILED: g_input\[5\]\.u_queue_manager\.u_ram $(C9_HELD_OPEN_MW) mW against' $(C9_POWER_DIR)/held_open.txt
.PHONY: compact900-ram-power-bad

# routed wire of releases 1.4 and 1.5 by net class and layer, and the core_clk arrivals of both trees by sink
# group at SS; a DEF without a NETS section or with an unreadable segment must fail the wire table
WIRE_SKEW_DIR := build/wire_skew
WIRE_LEFS := $(foreach flavor,R L,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(CONGESTION_LEFS)
compact-wire-classes: $(LP_LAYOUT)/$(LP_STAGE).def $(COMPACT_LAYOUT)/$(COMPACT_STAGE).def scripts/wire_classes.py
	mkdir -p $(WIRE_SKEW_DIR)
	python3 scripts/wire_classes.py $(LP_LAYOUT)/$(LP_STAGE).def $(COMPACT_LAYOUT)/$(COMPACT_STAGE).def --tech $(TECH_LEF) \
	    $(WIRE_LEFS) --labels 1.4 1.5 --nets $(WIRE_SKEW_DIR)/nets.tsv > $(WIRE_SKEW_DIR)/wire_classes.txt; \
	    status=$$?; cat $(WIRE_SKEW_DIR)/wire_classes.txt; exit $$status
compact-wire-classes-bad: $(LP_LAYOUT)/$(LP_STAGE).def $(COMPACT_LAYOUT)/$(COMPACT_STAGE).def scripts/wire_classes.py
	mkdir -p $(WIRE_SKEW_DIR)
	sed '/^NETS /,/^END NETS/d' $(COMPACT_LAYOUT)/$(COMPACT_STAGE).def > $(WIRE_SKEW_DIR)/bad_no_nets.def
	python3 scripts/wire_classes.py $(LP_LAYOUT)/$(LP_STAGE).def $(WIRE_SKEW_DIR)/bad_no_nets.def --tech $(TECH_LEF) \
	    $(WIRE_LEFS) > $(WIRE_SKEW_DIR)/bad_no_nets.txt; status=$$?; cat $(WIRE_SKEW_DIR)/bad_no_nets.txt; \
	    [ $$status -eq 1 ] && grep -q '^wire classes FAILED: .*no NETS section' $(WIRE_SKEW_DIR)/bad_no_nets.txt
define clock_latency
$(WIRE_SKEW_DIR)/clock_$(1)/clock_latency.txt: $(2)/$(3).odb $(2)/$(3)_slow.spef flow/clock_latency.tcl $(FLOW_COMMON) $(4)
	mkdir -p $(WIRE_SKEW_DIR)/clock_$(1)
	GRADE_SETTINGS=$(4) INPUT_DB=$(2)/$(3).odb SPEF_FILE=$(2)/$(3)_slow.spef SDC_FILE=$(5) TIMING_CORNERS=slow \
	    OUTPUT_DIR=$(WIRE_SKEW_DIR)/clock_$(1) $(RUN_LAYOUT) -log $(WIRE_SKEW_DIR)/clock_$(1)/clock_latency.log \
	    flow/clock_latency.tcl > /dev/null
endef
$(eval $(call clock_latency,lp,$(LP_LAYOUT),$(LP_STAGE),flow/settings_lp.tcl,constraints/mcs_func.sdc))
$(eval $(call clock_latency,compact,$(COMPACT_LAYOUT),$(COMPACT_STAGE),$(COMPACT_SETTINGS),constraints/mcs_func.sdc))
$(eval $(call clock_latency,compact900,$(C9_LAYOUT),$(C9_STAGE),$(C9_SETTINGS),constraints/mcs_900_func.sdc))
compact-clock-latency: $(foreach name,lp compact,$(WIRE_SKEW_DIR)/clock_$(name)/clock_latency.txt)
	cat $^
compact900-clock-latency: $(WIRE_SKEW_DIR)/clock_compact900/clock_latency.txt
	cat $^
.PHONY: compact-wire-classes compact-wire-classes-bad compact-clock-latency compact900-clock-latency

# pictures for the documents, 640 pixels wide: the grade's placed and routed layout; generated by this rule
$(eval $(call compact_picture,mcs_compact_900_placed,$(C9_LAYOUT)/3_2_detail.def))
$(eval $(call compact_picture,mcs_compact_900_routed,$(C9_LAYOUT)/$(C9_STAGE).def))
compact900-pictures: $(foreach name,placed routed,$(COMPACT_IMAGES)/mcs_compact_900_$(name).png)
.PHONY: compact900-pictures

# the three worst setup paths at SS and the worst hold path at FF from sign-off's own reports of the functional
# mode; the run of mcs_compact_900 must have been made first, and a copy of the setup report cut short inside its
# last path must fail
C9_SIGNOFF_TIMING := build/signoff/mcs_compact_900/timing/func
C9_WORST_DIR := $(C9_LAYOUT)/worst_paths
compact900-worst-paths: scripts/worst_paths.py scripts/worklist.py
	mkdir -p $(C9_WORST_DIR)
	python3 scripts/worst_paths.py --setup $(C9_SIGNOFF_TIMING)/SS/setup.rpt --hold $(C9_SIGNOFF_TIMING)/FF/hold.rpt \
	    --output $(C9_WORST_DIR)/worst_paths.txt
worst-paths-bad: scripts/worst_paths.py scripts/worklist.py
	mkdir -p $(C9_WORST_DIR)
	last=$$(grep -n 'slack (' $(C9_SIGNOFF_TIMING)/SS/setup.rpt | tail -n 1 | cut -d: -f1) && [ -n "$$last" ] && \
	    head -n $$((last - 1)) $(C9_SIGNOFF_TIMING)/SS/setup.rpt > $(C9_WORST_DIR)/truncated_setup.rpt
	python3 scripts/worst_paths.py --setup $(C9_WORST_DIR)/truncated_setup.rpt > $(C9_WORST_DIR)/truncated.txt; \
	    status=$$?; cat $(C9_WORST_DIR)/truncated.txt; \
	    [ $$status -eq 1 ] && grep -q '^worst paths FAILED: .*ends before its slack$$' $(C9_WORST_DIR)/truncated.txt
.PHONY: compact900-worst-paths worst-paths-bad

# the placed layout with its standard cells coloured by unit, 640 pixels wide; generated by this rule, and for
# another layout give its placed DEF and picture, e.g. UNIT_DEF=build/mcs_4k/3_2_detail.def
# UNIT_PICTURE=doc/images/mcs_4k_units.png
UNIT_DEF ?= $(C9_LAYOUT)/3_2_detail.def
UNIT_PICTURE ?= $(COMPACT_IMAGES)/mcs_compact_900_units.png
UNIT_LOG = build/$(notdir $(basename $(UNIT_PICTURE)))
compact900-unit-picture: $(UNIT_DEF) scripts/picture_units.py
	$(PYTHON_EXE) scripts/picture_units.py --def $(UNIT_DEF) $(foreach file,$(GDS_LEF_FILES),--lef $(file)) \
	    --output $(UNIT_PICTURE) --summary $(UNIT_LOG).txt > $(UNIT_LOG).log 2>&1 || { tail -n 3 $(UNIT_LOG).log; exit 1; }
	cat $(UNIT_LOG).txt
.PHONY: compact900-unit-picture
