# the base layers of release 1.3: release 1.1's function laid out anew on the 1.1 floorplan with spare clusters
# placed after the pins, in a build folder of its own; its last stage is the repair on the routed database
SPARE_DIR := build/mcs_spare
SPARE_STAGE := 7_eco
SPARE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SPARE_DIR) REPORTS_DIR=$(SPARE_DIR)/reports LOGS_DIR=$(SPARE_DIR)/logs \
    VIEWS_DIR=$(SPARE_DIR)/views OWN_DIR=$(SPARE_DIR)/own RTL_FILES='$(ECO_RTL_FILES)' PLACE_INPUT_STAGE=2_6_spares \
    RELEASE_STAGE=$(SPARE_STAGE) RELEASE_DESIGN=eco/design.json RELEASE_CONFIG=signoff/mcs_spare.toml \
    NOTCH_DIR=$(SPARE_DIR)/notch_route
spare-synth: $(ECO_SRC)/applied
	$(SPARE_MAKE) synth
spare-place: $(ECO_SRC)/applied
	$(SPARE_MAKE) place
spare-route: $(ECO_SRC)/applied
	$(SPARE_MAKE) route
spare-base: $(ECO_SRC)/applied
	$(SPARE_MAKE) $(SPARE_DIR)/$(SPARE_STAGE).odb $(SPARE_DIR)/$(SPARE_STAGE).gds eco-reports

# cluster sites from the logic of the routed 1.1 layout, and their reach; spare/clusters.txt and spare/reach.txt
# are committed from this rule, which must give the committed sites again
spare-sites: $(BUILD_DIR)/8_eco1.odb flow/spare_sites.tcl flow/spare_settings.tcl $(FLOW_COMMON)
	mkdir -p build/spare_sites
	INPUT_DB=$< OUTPUT_SITES=build/spare_sites/clusters.txt OUTPUT_REACH=spare/reach.txt TIMING_CORNERS=slow \
	    $(RUN_LAYOUT) -log $(LOGS_DIR)/spare_sites.log flow/spare_sites.tcl > /dev/null
	diff build/spare_sites/clusters.txt $(SPARE_SITES)
.PHONY: spare-synth spare-place spare-route spare-base spare-sites

# ECO 2 on the routed base layers, in metal only: the change's functions on spare cells, rewired and routed
$(eval $(call stage,8_eco2,eco2,$(BUILD_DIR)/7_eco.odb,$(CONSTRAINTS) flow/spare_settings.tcl $(ECO2_DIR)/synth.v \
    $(foreach corner,$(REPAIR_CORNERS),$(BUILD_DIR)/7_eco_$(corner).spef),\
    $(BUILT) OUTPUT_NETLIST=$(BUILD_DIR)/8_eco2.v REFERENCE_NETLIST=$(ECO2_DIR)/synth.v))
$(foreach corner,$(REPAIR_CORNERS),$(eval $(call corner_spef,8_eco2,$(corner)))\
    $(foreach mode,$(MODES),$(eval $(call corner_report,8_eco2,$(mode),$(corner)))))
eco2-reports: $(foreach corner,$(REPAIR_CORNERS),$(foreach mode,$(MODES),$(REPORTS_DIR)/8_eco2_$(mode)_$(corner).txt))
ECO2_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SPARE_DIR) REPORTS_DIR=$(SPARE_DIR)/reports LOGS_DIR=$(SPARE_DIR)/logs \
    VIEWS_DIR=$(SPARE_DIR)/views_eco2 OWN_DIR=$(SPARE_DIR)/own_eco2 RTL_FILES='$(ECO_RTL_FILES)' PLACE_INPUT_STAGE=2_6_spares \
    RELEASE_STAGE=8_eco2 RELEASE_DESIGN=eco2/design.json RELEASE_CONFIG=signoff/mcs_eco2.toml \
    NOTCH_DIR=$(SPARE_DIR)/notch_route_eco2 MODEL_CHECK_DIR=$(SPARE_DIR)/model_check_eco2 \
    LEAKAGE_DIR=$(SPARE_DIR)/reports_eco2
eco2-layout: $(ECO_SRC)/applied $(ECO2_SRC)/applied $(ECO2_DIR)/synth.v
	$(ECO2_MAKE) $(SPARE_DIR)/8_eco2.odb $(SPARE_DIR)/8_eco2.gds eco2-reports
.PHONY: eco2-reports eco2-layout

# the change's ends timed on the flow's parasitics and on sign-off's, slow corner for setup and fast for hold;
# sign-off's run of mcs_eco2 must have been made first
ECO2_SLACK_DIR := $(SPARE_DIR)/eco2_slack
SIGNOFF_PARASITICS := build/signoff/mcs_eco2/parasitics
SLACK_CORNER_slow := SS
SLACK_CORNER_fast := FF
define eco2_slack_table
$(ECO2_SLACK_DIR)/$(1)_$(2).txt: $(SPARE_DIR)/8_eco2.odb $(3) flow/eco2_slack.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	mkdir -p $(ECO2_SLACK_DIR)
	INPUT_DB=$(SPARE_DIR)/8_eco2.odb SPEF_FILE=$(3) SDC_FILE=$(SDC_FILE) TIMING_CORNERS=$(2) OUTPUT_TABLE=$$@ \
	    $(RUN_LAYOUT) -log $(ECO2_SLACK_DIR)/$(1)_$(2).log flow/eco2_slack.tcl > /dev/null
endef
$(foreach corner,$(REPAIR_CORNERS),$(eval $(call eco2_slack_table,flow,$(corner),$(SPARE_DIR)/8_eco2_$(corner).spef))\
    $(eval $(call eco2_slack_table,signoff,$(corner),$(SIGNOFF_PARASITICS)/$(SLACK_CORNER_$(corner)).spef)))
eco2-slack: $(foreach corner,$(REPAIR_CORNERS),$(ECO2_SLACK_DIR)/flow_$(corner).txt $(ECO2_SLACK_DIR)/signoff_$(corner).txt)
	for corner in $(REPAIR_CORNERS); do \
	    echo "corner $$corner"; \
	    python3 scripts/slack_compare.py $(ECO2_SLACK_DIR)/flow_$$corner.txt $(ECO2_SLACK_DIR)/signoff_$$corner.txt || exit 1; \
	done | tee $(ECO2_SLACK_DIR)/compare.txt

# a table cut short must not be compared
eco2-slack-bad: $(ECO2_SLACK_DIR)/flow_slow.txt $(ECO2_SLACK_DIR)/signoff_slow.txt
	head -n 20 $(ECO2_SLACK_DIR)/signoff_slow.txt > $(ECO2_SLACK_DIR)/signoff_cut.txt
	python3 scripts/slack_compare.py $(ECO2_SLACK_DIR)/flow_slow.txt $(ECO2_SLACK_DIR)/signoff_cut.txt \
	    > $(ECO2_SLACK_DIR)/bad.txt; status=$$?; cat $(ECO2_SLACK_DIR)/bad.txt; \
	    [ $$status -eq 1 ] && grep -q '^slack compare FAILED: the tables differ in' $(ECO2_SLACK_DIR)/bad.txt
.PHONY: eco2-slack eco2-slack-bad

# views and own checks of both layouts, as of the 1.1 layout's, and their abstracts against 1.1's
LAYOUT_OWN_CHECKS := vt-mix outline abstract model-check notch-route scan-shift four-state clock-reports leakage
spare-views: $(ECO_SRC)/applied
	$(SPARE_MAKE) views $(SPARE_DIR)/$(SPARE_STAGE).png
spare-own-checks: spare-layout-checks spare-abstract-compare spare-leakage-table spare-report-base
spare-layout-checks: $(ECO_SRC)/applied
	$(SPARE_MAKE) $(LAYOUT_OWN_CHECKS)
spare-abstract-compare: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	python3 scripts/abstract_compare.py $(VIEWS_DIR)/$(DESIGN_TOP).lef $(SPARE_DIR)/views/$(DESIGN_TOP).lef
spare-leakage-table: leakage
	$(SPARE_MAKE) leakage
	python3 scripts/leakage_table.py $(foreach corner,$(LEAKAGE_CORNERS),mcs_eco1/$(corner)=$(REPORTS_DIR)/leakage_$(corner).txt) \
	    $(foreach corner,$(LEAKAGE_CORNERS),mcs_spare/$(corner)=$(SPARE_DIR)/reports/leakage_$(corner).txt)
eco2-views: $(ECO_SRC)/applied $(ECO2_SRC)/applied
	$(ECO2_MAKE) views $(SPARE_DIR)/8_eco2.png
eco2-own-checks: eco2-layout-checks eco2-abstract-compare eco2-leakage-table eco2-spare-report eco2-masks eco2-slack \
    eco2-slack-bad
eco2-layout-checks: $(ECO_SRC)/applied $(ECO2_SRC)/applied
	$(ECO2_MAKE) $(LAYOUT_OWN_CHECKS)
eco2-abstract-compare: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	python3 scripts/abstract_compare.py $(VIEWS_DIR)/$(DESIGN_TOP).lef $(SPARE_DIR)/views_eco2/$(DESIGN_TOP).lef
eco2-leakage-table: $(ECO_SRC)/applied $(ECO2_SRC)/applied
	$(SPARE_MAKE) leakage
	$(ECO2_MAKE) leakage
	python3 scripts/leakage_table.py $(foreach corner,$(LEAKAGE_CORNERS),mcs_spare/$(corner)=$(SPARE_DIR)/reports/leakage_$(corner).txt) \
	    $(foreach corner,$(LEAKAGE_CORNERS),mcs_eco2/$(corner)=$(SPARE_DIR)/reports_eco2/leakage_$(corner).txt)

# the spare report on the base with every spare as built, and its bad copies; on the ECO with the used spares
# listed; the masks that ECO 2 remakes, with the compare's own cases and ECO 1, which must fail it
spare-report-base: $(ECO_SRC)/applied
	$(SPARE_MAKE) spare-report spare-report-bad SPARE_REPORT_FLAGS=--expect-unused
spare-report-placed: $(ECO_SRC)/applied
	$(SPARE_MAKE) spare-report spare-report-bad SPARE_REPORT_FLAGS=--expect-unused FINAL_STAGE=3_2_detail
eco2-spare-report: $(ECO_SRC)/applied $(ECO2_SRC)/applied
	$(ECO2_MAKE) spare-report
eco2-masks: $(SPARE_DIR)/$(SPARE_STAGE).gds $(SPARE_DIR)/8_eco2.gds $(BUILD_DIR)/7_eco.gds $(BUILD_DIR)/8_eco1.gds
	$(MAKE) --no-print-directory mask-layers mask-layers-cases mask-layers-eco1
.PHONY: spare-layout-checks spare-abstract-compare spare-leakage-table eco2-layout-checks eco2-abstract-compare \
    eco2-leakage-table spare-report-base spare-report-placed eco2-spare-report eco2-masks
.PHONY: spare-views spare-own-checks eco2-views eco2-own-checks

# the spare cells over the ECO 2 layout, the used ones in the first highlight colour; selection needs the viewer
$(SPARE_DIR)/8_eco2_spares.png: $(SPARE_DIR)/8_eco2.odb flow/picture_spares.tcl
	echo 'source flow/picture_spares.tcl; exit' > $(SPARE_DIR)/picture_spares_run.tcl
	DEF_FILE=$(SPARE_DIR)/8_eco2.def MAP_FILE=$(SPARE_DIR)/reports/eco2_map.txt IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash $(SPARE_DIR)/picture_spares_run.tcl > $(SPARE_DIR)/logs/8_eco2_spares.picture.log 2>&1
