# release 1.5: release 1.4's function with the mends of fixes/, laid out anew on the compact L in build folders of
# their own: the layout without spares, from whose placement the spare sites come, and the layout with spares and
# RAM gates
COMPACT_SETTINGS := flow/settings_compact.tcl
COMPACT_LAYOUT := build/mcs_compact
COMPACT_BARE := build/mcs_compact_bare
COMPACT_STAGE := 7_eco
COMPACT_SPARE_SITES := compact/spare_clusters.txt
compact_make = $(MAKE) --no-print-directory BUILD_DIR=$(1) REPORTS_DIR=$(1)/reports LOGS_DIR=$(1)/logs \
    VIEWS_DIR=$(1)/views OWN_DIR=$(1)/own RTL_FILES='$(FIX_RTL_FILES)' GRADE_SETTINGS=$(COMPACT_SETTINGS) \
    GRADE_SETTINGS_SOURCES=flow/settings_lp.tcl RELEASE_STAGE=$(COMPACT_STAGE) RELEASE_DESIGN=$(FIX_DESIGN) \
    RELEASE_CONFIG=signoff/mcs_compact.toml NOTCH_DIR=$(1)/notch_route MODEL_CHECK_DIR=$(1)/model_check \
    LEAKAGE_DIR=$(1)/reports
COMPACT_BARE_MAKE = $(call compact_make,$(COMPACT_BARE)) PLACE_INPUT_STAGE=2_7_ram_gates RAM_GATES_INPUT_STAGE=2_5_pins
COMPACT_MAKE = $(call compact_make,$(COMPACT_LAYOUT)) SPARE_SITES=$(COMPACT_SPARE_SITES) PLACE_INPUT_STAGE=2_7_ram_gates \
    OUTLINE_SETTINGS='flow/settings.tcl $(COMPACT_SETTINGS)'

# the layout without spares: the RAM gates beside their macros, placed and globally routed
compact-bare-place: $(FIX_SRC)/applied
	$(COMPACT_BARE_MAKE) place
.PHONY: compact-bare-place

# cluster sites with 1.4's floors from the compact placement without spares, the set sized on 1.4's routed
# count; compact/spare_clusters.txt and compact/spare_reach.txt are committed from this rule, which must give
# the committed sites again
compact-spare-sites: $(FIX_SRC)/applied flow/spare_sites.tcl flow/spare_settings.tcl
	$(COMPACT_BARE_MAKE) place
	mkdir -p build/compact_spare_sites
	GRADE_SETTINGS=$(COMPACT_SETTINGS) INPUT_DB=$(COMPACT_BARE)/3_2_detail.odb OUTPUT_SITES=build/compact_spare_sites/clusters.txt \
	    OUTPUT_REACH=compact/spare_reach.txt TIMING_CORNERS=slow \
	    $(RUN_LAYOUT) -log build/compact_spare_sites/spare_sites.log flow/spare_sites.tcl > /dev/null
	diff build/compact_spare_sites/clusters.txt $(COMPACT_SPARE_SITES)
.PHONY: compact-spare-sites

# the layout: spares after the pins, the RAM gates beside their macros, then as release 1.4
compact-synth: $(FIX_SRC)/applied
	$(COMPACT_MAKE) synth
compact-place: $(FIX_SRC)/applied
	$(COMPACT_MAKE) place
compact-cts: $(FIX_SRC)/applied
	$(COMPACT_MAKE) cts
compact-route: $(FIX_SRC)/applied
	$(COMPACT_MAKE) route
compact-layout: $(FIX_SRC)/applied
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/$(COMPACT_STAGE).odb $(COMPACT_LAYOUT)/$(COMPACT_STAGE).gds eco-reports
.PHONY: compact-synth compact-place compact-cts compact-route compact-layout

# the three hazards of the RAM gates on the placed and the routed layout, each corner in a session of its own
COMPACT_RAM_TIMING := $(COMPACT_LAYOUT)/ram_timing
define compact_ram_timing
$(COMPACT_RAM_TIMING)/$(1)_$(2).txt: $(COMPACT_LAYOUT)/$(1).odb flow/ram_timing.tcl $(FLOW_COMMON) flow/settings_lp.tcl $(COMPACT_SETTINGS) \
        $(CONSTRAINTS) $(3)
	mkdir -p $(COMPACT_RAM_TIMING)
	GRADE_SETTINGS=$(COMPACT_SETTINGS) INPUT_DB=$(COMPACT_LAYOUT)/$(1).odb SPEF_FILE=$(3) SDC_FILE=$(SDC_FILE) \
	    TIMING_CORNERS=$(2) OUTPUT_REPORT=$$@ $(RUN_LAYOUT) -log $(COMPACT_RAM_TIMING)/$(1)_$(2).log flow/ram_timing.tcl > /dev/null
endef
$(foreach corner,$(REPAIR_CORNERS),$(eval $(call compact_ram_timing,3_2_detail,$(corner),))\
    $(eval $(call compact_ram_timing,$(COMPACT_STAGE),$(corner),$(COMPACT_LAYOUT)/$(COMPACT_STAGE)_$(corner).spef)))
compact-ram-timing: $(foreach stage,3_2_detail $(COMPACT_STAGE),$(foreach corner,$(REPAIR_CORNERS),$(COMPACT_RAM_TIMING)/$(stage)_$(corner).txt))
	for file in $^; do echo "$$file"; cat $$file; done
.PHONY: compact-ram-timing

# feed points of the chip's bumps: 1.1's pitch and half-pitch offset of VSS, the array of both rails centred on
# the compact L's bounding box, 12 columns and 8 rows at 21.6 um, 12.096 um in from the west and east edges and
# 6.21 um from the south and north. An odd count of rows would put one row on the notch's floor, where three
# of its bumps would land on the edge. signoff/mcs_compact.bumps.toml is committed from this rule
compact-bumps: $(FIX_SRC)/applied scripts/bump_sources.py
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/$(COMPACT_STAGE).odb
	python3 scripts/bump_sources.py $(COMPACT_LAYOUT)/$(COMPACT_STAGE).def --pitch $(BUMP_PITCH) --origin 12.096 6.21 \
	    > signoff/mcs_compact.bumps.toml
.PHONY: compact-bumps

# views and own checks as those of mcs_lp, with the floorplan check at the compact outline, the abstract held to
# 1.1's for a new outline and the leakage against release 1.4's
compact-views: $(FIX_SRC)/applied
	$(COMPACT_MAKE) views $(COMPACT_LAYOUT)/$(COMPACT_STAGE).png
compact-own-checks: compact-spare-sites compact-layout-checks compact-floorplan-bad compact-abstract-compare \
    compact-abstract-compare-bad compact-leakage-table \
    compact-spare-report compact-ram-timing
compact-layout-checks: $(FIX_SRC)/applied
	$(COMPACT_MAKE) $(LAYOUT_OWN_CHECKS)
compact-leakage-table: $(FIX_SRC)/applied
	$(LP_MAKE) leakage
	$(COMPACT_MAKE) leakage
	python3 scripts/leakage_table.py $(foreach corner,$(LEAKAGE_CORNERS),mcs_lp/$(corner)=$(LP_LAYOUT)/reports/leakage_$(corner).txt) \
	    $(foreach corner,$(LEAKAGE_CORNERS),mcs_compact/$(corner)=$(COMPACT_LAYOUT)/reports/leakage_$(corner).txt)
compact-spare-report: $(FIX_SRC)/applied
	$(COMPACT_MAKE) spare-report spare-report-bad SPARE_REPORT_FLAGS=--expect-unused
compact-spare-report-placed: $(FIX_SRC)/applied
	$(COMPACT_MAKE) spare-report spare-report-bad SPARE_REPORT_FLAGS=--expect-unused FINAL_STAGE=3_2_detail
.PHONY: compact-views compact-own-checks compact-layout-checks compact-leakage-table compact-spare-report \
    compact-spare-report-placed

# the floorplan check at the compact outline must fail on its floorplan with the notch filled in, at the outline
COMPACT_CHECKS := build/compact_checks
compact-floorplan-bad: $(FIX_SRC)/applied
	$(COMPACT_MAKE) floorplan
	mkdir -p $(COMPACT_CHECKS)
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 261792 163620 ) ;/' $(COMPACT_LAYOUT)/2_5_pins.def > $(COMPACT_CHECKS)/notch_filled.def
	python3 scripts/floorplan_check.py $(COMPACT_CHECKS)/notch_filled.def --settings flow/settings.tcl \
	    --settings $(COMPACT_SETTINGS) --stage floorplan > $(COMPACT_CHECKS)/notch_filled.txt; status=$$?; \
	    cat $(COMPACT_CHECKS)/notch_filled.txt; \
	    [ $$status -eq 1 ] && grep -q '^outline  *MISS  the die is no L' $(COMPACT_CHECKS)/notch_filled.txt
.PHONY: compact-floorplan-bad

# each RAM's clock-pin power from sign-off's power by instance against its accesses; the run of mcs_compact must
# have been made first, and a copy with one gate's RAM at the ungated power must fail
COMPACT_POWER_DIR := $(COMPACT_LAYOUT)/ram_power
COMPACT_SIGNOFF_INSTANCES := build/signoff/mcs_compact/power/instances.tsv
compact-ram-power: lp/power_window.txt scripts/ram_clock_power.py
	mkdir -p $(COMPACT_POWER_DIR)
	python3 scripts/ram_clock_power.py $(COMPACT_SIGNOFF_INSTANCES) --window lp/power_window.txt --gated \
	    > $(COMPACT_POWER_DIR)/table.txt; status=$$?; cat $(COMPACT_POWER_DIR)/table.txt; exit $$status
compact-ram-power-bad: lp/power_window.txt scripts/ram_clock_power.py
	mkdir -p $(COMPACT_POWER_DIR)
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 ~ /g_input\[5\]\.u_queue_manager\.u_ram\.u_macro$$/ { $$3 = 0.002157 } { print }' \
	    $(COMPACT_SIGNOFF_INSTANCES) > $(COMPACT_POWER_DIR)/held_open.tsv
	python3 scripts/ram_clock_power.py $(COMPACT_POWER_DIR)/held_open.tsv --window lp/power_window.txt --gated \
	    > $(COMPACT_POWER_DIR)/held_open.txt; status=$$?; cat $(COMPACT_POWER_DIR)/held_open.txt; \
	    [ $$status -eq 1 ] && [ $$(grep -c '^ram clock power FAILED' $(COMPACT_POWER_DIR)/held_open.txt) -eq 1 ] && \
	    grep -q '^ram clock power FAILED: g_input\[5\]\.u_queue_manager\.u_ram 2\.157 mW against' $(COMPACT_POWER_DIR)/held_open.txt
.PHONY: compact-ram-power compact-ram-power-bad

# congestion of a placement by region, against release 1.4's: the router's overflow and guides on a copy of the
# placed database (scripts/congestion_regions.py), and a map of M2 to M4
CONGESTION_DIR := build/congestion
CONGESTION_LEFS := $(foreach master,fakeram7_256x34 fakeram7_256x32,--lef $(PLATFORM_DIR)/lef/$(master).lef)
define congestion_route
$(CONGESTION_DIR)/$(1)/guides.txt: $(2)/3_2_detail.odb flow/congestion.tcl $(FLOW_COMMON) flow/settings_lp.tcl $(3)
	rm -rf $(CONGESTION_DIR)/$(1)
	mkdir -p $(CONGESTION_DIR)/$(1)
	GRADE_SETTINGS=$(3) INPUT_DB=$(2)/3_2_detail.odb OUTPUT_DIR=$(CONGESTION_DIR)/$(1) SDC_FILE=$(SDC_FILE) \
	    TIMING_CORNERS=slow REPORTS_DIR=$(CONGESTION_DIR)/$(1) \
	    $(RUN_LAYOUT) -log $(CONGESTION_DIR)/$(1)/congestion.log flow/congestion.tcl > /dev/null
endef
$(eval $(call congestion_route,lp,$(LP_LAYOUT),flow/settings_lp.tcl))
$(eval $(call congestion_route,compact_bare,$(COMPACT_BARE),$(COMPACT_SETTINGS)))
$(eval $(call congestion_route,compact,$(COMPACT_LAYOUT),$(COMPACT_SETTINGS)))
define congestion_table
	python3 scripts/congestion_regions.py --def $(2)/3_2_detail.def --guides $(CONGESTION_DIR)/$(1)/guides.txt \
	    --overflow $(CONGESTION_DIR)/$(1)/first_round.rpt --against $(LP_LAYOUT)/3_2_detail.def $(CONGESTION_DIR)/lp/guides.txt \
	    'release 1.4' --tech $(TECH_LEF) $(CONGESTION_LEFS) --label '$(3)' --image $(CONGESTION_DIR)/$(1)/map.png \
	    > $(CONGESTION_DIR)/$(1)/regions.txt; status=$$?; cat $(CONGESTION_DIR)/$(1)/regions.txt; exit $$status
endef
compact-bare-congestion: $(FIX_SRC)/applied scripts/congestion_regions.py
	$(COMPACT_BARE_MAKE) place
	$(LP_MAKE) place
	$(MAKE) --no-print-directory $(CONGESTION_DIR)/compact_bare/guides.txt $(CONGESTION_DIR)/lp/guides.txt
	$(call congestion_table,compact_bare,$(COMPACT_BARE),compact L without spares)
compact-congestion: $(FIX_SRC)/applied scripts/congestion_regions.py
	$(COMPACT_MAKE) place
	$(LP_MAKE) place
	$(MAKE) --no-print-directory $(CONGESTION_DIR)/compact/guides.txt $(CONGESTION_DIR)/lp/guides.txt
	$(call congestion_table,compact,$(COMPACT_LAYOUT),mcs_compact)
.PHONY: compact-bare-congestion compact-congestion

# pictures for the documents, 640 pixels wide: the placed layout without spares, the placed and the routed
# layout, and the congestion maps of both placements; generated by this rule
COMPACT_IMAGES := doc/images
define compact_picture
$(COMPACT_IMAGES)/$(1).png: $(2) flow/picture.tcl
	DEF_FILE=$(2) IMAGE_FILE=$$@ IMAGE_RESOLUTION=0.409 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > build/$(1).picture.log 2>&1
endef
$(eval $(call compact_picture,mcs_compact_bare_placed,$(COMPACT_BARE)/3_2_detail.def))
$(eval $(call compact_picture,mcs_compact_placed,$(COMPACT_LAYOUT)/3_2_detail.def))
$(eval $(call compact_picture,mcs_compact_routed,$(COMPACT_LAYOUT)/$(COMPACT_STAGE).def))
compact-pictures: $(foreach name,bare_placed placed routed,$(COMPACT_IMAGES)/mcs_compact_$(name).png)
	cp $(CONGESTION_DIR)/compact_bare/map.png $(COMPACT_IMAGES)/mcs_compact_bare_congestion.png
	cp $(CONGESTION_DIR)/compact/map.png $(COMPACT_IMAGES)/mcs_compact_congestion.png
	python3 scripts/congestion_regions.py --def $(LP_LAYOUT)/3_2_detail.def --guides $(CONGESTION_DIR)/lp/guides.txt \
	    --overflow $(CONGESTION_DIR)/lp/first_round.rpt --tech $(TECH_LEF) $(CONGESTION_LEFS) --label 'release 1.4' \
	    --image $(COMPACT_IMAGES)/mcs_lp_congestion.png
.PHONY: compact-pictures

# the abstract held to 1.1's for a new outline: pins by name, layer, edge and order, M9 by width and pitch, and
# from the DEFs the M8 straps and the V7 and V8 arrays; bad copies of 1.1's abstract and DEF must fail it
compact-abstract-compare: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/views/$(DESIGN_TOP).lef
	python3 scripts/abstract_compare.py $(VIEWS_DIR)/$(DESIGN_TOP).lef $(COMPACT_LAYOUT)/views/$(DESIGN_TOP).lef \
	    --new-outline --def-reference $(BUILD_DIR)/8_eco1.def --def $(COMPACT_LAYOUT)/$(COMPACT_STAGE).def
compact-abstract-compare-bad: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	python3 tests/abstract_compare_outline_test.py $(VIEWS_DIR)/$(DESIGN_TOP).lef $(BUILD_DIR)/8_eco1.def \
	    --same-outline $(LP_LAYOUT)/views/$(DESIGN_TOP).lef $(LP_LAYOUT)/$(LP_STAGE).def \
	    --new-def $(COMPACT_LAYOUT)/$(COMPACT_STAGE).def --cases $(COMPACT_CHECKS)/abstract_outline
.PHONY: compact-abstract-compare compact-abstract-compare-bad
