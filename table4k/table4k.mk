# release 1.7: release 1.4's function with a 4,096-group table, each copy in one 256x256 macro, in build folders
# of its own; the sources are the locked 1.4 copy with the derivative's model, RTL and bench patches and the
# mend of EMPTY from fixes/
T4_DIR := build/table4k
T4_SRC := $(T4_DIR)/src
T4_RTL_PATCHES := table4k/rtl.patch fixes/empty_rtl.patch
T4_BENCH_PATCHES := $(wildcard table4k/model.patch table4k/tb.patch fixes/table4k_model.patch fixes/table4k_tb.patch)
T4_DESIGN := table4k/design.json
T4_CONFIG := signoff/mcs_4k.toml

include table4k/bench.mk

# the RTL and the model and bench are copied apart, so that a bench change leaves the RTL's files and the
# layout built from them as they are
$(T4_SRC)/rtl_applied: $(LP_SRC)/applied $(T4_RTL_PATCHES)
	rm -rf $(T4_SRC)/rtl $@
	mkdir -p $(T4_SRC)
	cp -r $(LP_SRC)/rtl $(T4_SRC)/
	for patch in $(T4_RTL_PATCHES); do patch -s -p1 -d $(T4_SRC) < $$patch || exit 1; done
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

# views and own checks as those of mcs_lp, with the abstract held to 1.4's outside the arr_ pins and the
# leakage against release 1.4's; the views' constraints are read back with the 256x32 loaded by its Liberty alone
table4k-views: $(T4_SRC)/applied
	$(T4_MAKE) views $(T4_LAYOUT)/$(T4_STAGE).png CHECK_LIBERTY_ONLY=fakeram7_256x32
.PHONY: table4k-views
table4k-own-checks: table4k-layout-checks table4k-abstract-check-bad table4k-abstract-compare table4k-abstract-compare-bad \
    table4k-pin-order table4k-pin-order-bad table4k-leakage-table table4k-spare-report table4k-ram-timing table4k-equiv-final
table4k-layout-checks: $(T4_SRC)/applied
	$(T4_MAKE) $(LAYOUT_OWN_CHECKS)
table4k-leakage-table: $(LP_SRC)/applied $(T4_SRC)/applied
	$(LP_MAKE) leakage
	$(T4_MAKE) leakage
	python3 scripts/leakage_table.py $(foreach corner,$(LEAKAGE_CORNERS),mcs_lp/$(corner)=$(LP_LAYOUT)/reports/leakage_$(corner).txt) \
	    $(foreach corner,$(LEAKAGE_CORNERS),mcs_4k/$(corner)=$(T4_LAYOUT)/reports/leakage_$(corner).txt)
table4k-spare-report: $(T4_SRC)/applied
	$(T4_MAKE) spare-report spare-report-bad SPARE_REPORT_FLAGS=--expect-unused
.PHONY: table4k-own-checks table4k-layout-checks table4k-leakage-table table4k-spare-report
table4k-views table4k-layout-checks table4k-leakage-table table4k-abstract-compare table4k-abstract-compare-bad \
    table4k-abstract-check-bad: THREADS := 4

# every pin outside arr_, whose group field is two bits wider, and every supply shape held to 1.4's abstract; the
# arr_ pins' edge and arm are the floorplan check's
LP_ABSTRACT := $(LP_LAYOUT)/views/$(DESIGN_TOP).lef
T4_ABSTRACT := $(T4_LAYOUT)/views/$(DESIGN_TOP).lef
table4k-abstract-compare: $(LP_SRC)/applied $(T4_SRC)/applied
	$(LP_MAKE) $(LP_ABSTRACT)
	$(T4_MAKE) $(T4_ABSTRACT)
	python3 scripts/abstract_compare.py $(LP_ABSTRACT) $(T4_ABSTRACT) --except 'arr_*'

# without the exception the 32 new group pins must fail the compare, and with it a copy of the derivative's
# abstract with deq_pointer[0] one M4 track up its edge must fail on that pin alone
T4_ABSTRACT_BAD := $(T4_DIR)/abstract_bad
table4k-abstract-compare-bad: $(LP_SRC)/applied $(T4_SRC)/applied
	$(LP_MAKE) $(LP_ABSTRACT)
	$(T4_MAKE) $(T4_ABSTRACT)
	mkdir -p $(T4_ABSTRACT_BAD)
	python3 scripts/abstract_compare.py $(LP_ABSTRACT) $(T4_ABSTRACT) > $(T4_ABSTRACT_BAD)/whole.txt; status=$$?; \
	    grep 'arr_group\[[0-9]*\] added in the grade' $(T4_ABSTRACT_BAD)/whole.txt | tail -n 1; \
	    [ $$status -eq 1 ] && \
	    [ $$(grep -c '^abstract compare FAILED: signal pin arr_group\[1[6-9][0-9]\] added in the grade$$' $(T4_ABSTRACT_BAD)/whole.txt) -eq 32 ]
	awk '$$1 == "PIN" && $$2 == "deq_pointer[0]" { inside = 1 } \
	    inside && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); moved++ } \
	    $$1 == "END" && $$2 == "deq_pointer[0]" { inside = 0 } { print } END { exit moved != 1 }' \
	    $(T4_ABSTRACT) > $(T4_ABSTRACT_BAD)/deq_moved.lef
	python3 scripts/abstract_compare.py $(LP_ABSTRACT) $(T4_ABSTRACT) --except 'arr_*' > $(T4_ABSTRACT_BAD)/as_built.txt; \
	    [ $$? -le 1 ] && ! grep -q 'pin deq_pointer\[0\]:' $(T4_ABSTRACT_BAD)/as_built.txt
	python3 scripts/abstract_compare.py $(LP_ABSTRACT) $(T4_ABSTRACT_BAD)/deq_moved.lef --except 'arr_*' \
	    > $(T4_ABSTRACT_BAD)/deq_moved.txt; status=$$?; grep 'pin deq_pointer\[0\]:' $(T4_ABSTRACT_BAD)/deq_moved.txt; \
	    [ $$status -eq 1 ] && grep -q '^abstract compare FAILED: signal pin deq_pointer\[0\]: 1 of the base.s 1 M4 shape missing' \
	        $(T4_ABSTRACT_BAD)/deq_moved.txt && \
	    [ $$(grep -c FAILED $(T4_ABSTRACT_BAD)/deq_moved.txt) -eq $$(($$(grep -c FAILED $(T4_ABSTRACT_BAD)/as_built.txt) + 1)) ]
.PHONY: table4k-abstract-compare table4k-abstract-compare-bad

# the abstract check takes the field width that the interface states for the derivative's 192 arr_group pins; a
# copy without arr_group[191], which no stated width fits, and one with that pin on the south edge must fail
table4k-abstract-check-bad: $(T4_SRC)/applied
	$(T4_MAKE) $(T4_ABSTRACT)
	mkdir -p $(T4_ABSTRACT_BAD)
	awk '$$1 == "PIN" && $$2 == "arr_group[191]" { skip = 1; cut++ } !skip { print } \
	    $$1 == "END" && $$2 == "arr_group[191]" { skip = 0 } END { exit cut != 1 }' $(T4_ABSTRACT) > $(T4_ABSTRACT_BAD)/group_short.lef
	python3 scripts/abstract_check.py $(T4_ABSTRACT_BAD)/group_short.lef --tech $(TECH_LEF) > $(T4_ABSTRACT_BAD)/group_short.txt; \
	    status=$$?; grep '^pin sides' $(T4_ABSTRACT_BAD)/group_short.txt; \
	    [ $$status -eq 1 ] && grep -q '^pin sides  *MISS  arr_group\[160\]: the plan gives no side; .*; 31 in all$$' \
	        $(T4_ABSTRACT_BAD)/group_short.txt
	awk '$$1 == "PIN" && $$2 == "arr_group[191]" { inside = 1 } inside && $$1 == "LAYER" { $$2 = "M5" } \
	    inside && $$1 == "RECT" { $$2 = "10.000"; $$3 = "0"; $$4 = "10.024"; $$5 = "0.240"; moved++ } \
	    $$1 == "END" && $$2 == "arr_group[191]" { inside = 0 } { print } END { exit moved != 1 }' \
	    $(T4_ABSTRACT) > $(T4_ABSTRACT_BAD)/group_south.lef
	python3 scripts/abstract_check.py $(T4_ABSTRACT_BAD)/group_south.lef --tech $(TECH_LEF) > $(T4_ABSTRACT_BAD)/group_south.txt; \
	    status=$$?; grep '^pin sides' $(T4_ABSTRACT_BAD)/group_south.txt; \
	    [ $$status -eq 1 ] && grep -q '^pin sides  *MISS  arr_group\[191\] on the south edge, not west$$' $(T4_ABSTRACT_BAD)/group_south.txt
.PHONY: table4k-abstract-check-bad

# each RAM's clock-pin power from sign-off's power by instance against 2.69 pJ for each access counted in the
# derivative's window, the two table macros on every edge; the run of mcs_4k must have been made first. A copy
# with one gate's RAM held open must fail: 1,168 edges in 1,460 ns
T4_POWER_DIR := $(T4_LAYOUT)/ram_power
T4_SIGNOFF_INSTANCES := build/signoff/mcs_4k/power/instances.tsv
T4_HELD_OPEN_W := 0.002152
T4_HELD_OPEN_MW := 2\.152
table4k-ram-power: table4k/power_window.txt scripts/ram_clock_power.py
	mkdir -p $(T4_POWER_DIR)
	python3 scripts/ram_clock_power.py $(T4_SIGNOFF_INSTANCES) --window table4k/power_window.txt --gated --rams 18 \
	    > $(T4_POWER_DIR)/table.txt; status=$$?; cat $(T4_POWER_DIR)/table.txt; exit $$status
table4k-ram-power-bad: table4k/power_window.txt scripts/ram_clock_power.py
	mkdir -p $(T4_POWER_DIR)
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 ~ /g_input\[5\]\.u_queue_manager\.u_ram\.u_macro$$/ { $$3 = $(T4_HELD_OPEN_W); held++ } { print } \
	    END { exit held != 1 }' $(T4_SIGNOFF_INSTANCES) > $(T4_POWER_DIR)/held_open.tsv
	python3 scripts/ram_clock_power.py $(T4_POWER_DIR)/held_open.tsv --window table4k/power_window.txt --gated --rams 18 \
	    > $(T4_POWER_DIR)/held_open.txt; status=$$?; cat $(T4_POWER_DIR)/held_open.txt; \
	    [ $$status -eq 1 ] && [ $$(grep -c '^ram clock power FAILED' $(T4_POWER_DIR)/held_open.txt) -eq 1 ] && \
	    grep -q '^ram clock power FAILED: g_input\[5\]\.u_queue_manager\.u_ram $(T4_HELD_OPEN_MW) mW against' $(T4_POWER_DIR)/held_open.txt
.PHONY: table4k-ram-power table4k-ram-power-bad

# the three worst setup paths at SS and the worst hold path at FF from sign-off's own reports of the functional
# mode, for the closure record; the run of mcs_4k must have been made first
T4_SIGNOFF_TIMING := build/signoff/mcs_4k/timing/func
table4k-worst-paths: scripts/worst_paths.py scripts/worklist.py
	mkdir -p $(T4_LAYOUT)/worst_paths
	python3 scripts/worst_paths.py --setup $(T4_SIGNOFF_TIMING)/SS/setup.rpt --hold $(T4_SIGNOFF_TIMING)/FF/hold.rpt \
	    --output $(T4_LAYOUT)/worst_paths/worst_paths.txt
.PHONY: table4k-worst-paths

# maps of the static drop on each rail from sign-off's voltages, 2 um bins, colours from 0 to 14 mV (2% of
# 0.7 V); generated by this rule into doc/images. The run of mcs_4k must have been made first, and a copy of the
# voltages with one line cut short must fail
T4_SIGNOFF_IR := build/signoff/mcs_4k/ir
table4k-drop-map: scripts/drop_map.py
	python3 scripts/drop_map.py $(T4_SIGNOFF_IR)/VDD.voltage.csv --supply 0.7 --scale-mv 14 \
	    --output doc/images/mcs_4k_drop_vdd.png
	python3 scripts/drop_map.py $(T4_SIGNOFF_IR)/VSS.voltage.csv --supply 0 --scale-mv 14 \
	    --output doc/images/mcs_4k_drop_vss.png
table4k-drop-map-bad: scripts/drop_map.py
	mkdir -p $(T4_DIR)/drop_map_bad
	awk 'NR == 1000 { sub(/,[^,]*$$/, "") } { print }' $(T4_SIGNOFF_IR)/VDD.voltage.csv > $(T4_DIR)/drop_map_bad/VDD.voltage.csv
	python3 scripts/drop_map.py $(T4_DIR)/drop_map_bad/VDD.voltage.csv --supply 0.7 \
	    --output $(T4_DIR)/drop_map_bad/vdd.png > $(T4_DIR)/drop_map_bad/result.txt; status=$$?; \
	    cat $(T4_DIR)/drop_map_bad/result.txt; \
	    [ $$status -eq 1 ] && grep -q '^drop map FAILED: .*cannot read line 1000' $(T4_DIR)/drop_map_bad/result.txt
.PHONY: table4k-drop-map table4k-drop-map-bad

# the placed layout with its standard cells coloured by unit, 640 pixels wide; generated by this rule into
# doc/images. doc/images/mcs_4k_first_units.png is run 032's placement without spares, drawn by the same script
table4k-unit-picture: $(T4_LAYOUT)/3_2_detail.def scripts/picture_units.py
	$(MAKE) --no-print-directory compact900-unit-picture UNIT_DEF=$(T4_LAYOUT)/3_2_detail.def \
	    UNIT_PICTURE=doc/images/mcs_4k_units.png GDS_LEF_FILES='$(T4_GDS_LEF_FILES)'
.PHONY: table4k-unit-picture

# the arr_ pins along the west edge in 1.4's order, each input's two new group bits right after its old field,
# from the pin stages; a copy with group bits 10 and 11 of input 0 swapped must fail
T4_PIN_ORDER_BAD := $(T4_DIR)/pin_order_bad
table4k-pin-order: $(LP_LAYOUT)/2_5_pins.def $(T4_LAYOUT)/2_5_pins.def scripts/pin_order.py
	python3 scripts/pin_order.py $(LP_LAYOUT)/2_5_pins.def $(T4_LAYOUT)/2_5_pins.def --group-width 10 12
table4k-pin-order-bad: $(LP_LAYOUT)/2_5_pins.def $(T4_LAYOUT)/2_5_pins.def scripts/pin_order.py
	mkdir -p $(T4_PIN_ORDER_BAD)
	sed -e 's/^\(    - \)arr_group\[10\] + NET arr_group\[10\]/\1SWAP_A/' \
	    -e 's/^\(    - \)arr_group\[11\] + NET arr_group\[11\]/\1arr_group[10] + NET arr_group[10]/' \
	    -e 's/^\(    - \)SWAP_A/\1arr_group[11] + NET arr_group[11]/' $(T4_LAYOUT)/2_5_pins.def > $(T4_PIN_ORDER_BAD)/swapped.def
	python3 scripts/pin_order.py $(LP_LAYOUT)/2_5_pins.def $(T4_PIN_ORDER_BAD)/swapped.def --group-width 10 12 \
	    > $(T4_PIN_ORDER_BAD)/swapped.txt; status=$$?; cat $(T4_PIN_ORDER_BAD)/swapped.txt; \
	    [ $$status -eq 1 ] && grep -q '^pin order FAILED: pin 29 from the top is arr_group\[11\], expected arr_group\[10\]$$' \
	        $(T4_PIN_ORDER_BAD)/swapped.txt
.PHONY: table4k-pin-order table4k-pin-order-bad
