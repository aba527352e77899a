# release 1.5: release 1.4's netlist laid out anew on the compact L, in build folders of their own: the layout
# without spares, from whose placement the spare sites come, and the layout with spares and RAM gates
COMPACT_SETTINGS := flow/settings_compact.tcl
COMPACT_LAYOUT := build/mcs_compact
COMPACT_BARE := build/mcs_compact_bare
COMPACT_STAGE := 7_eco
COMPACT_SPARE_SITES := compact/spare_clusters.txt
compact_make = $(MAKE) --no-print-directory BUILD_DIR=$(1) REPORTS_DIR=$(1)/reports LOGS_DIR=$(1)/logs \
    VIEWS_DIR=$(1)/views OWN_DIR=$(1)/own RTL_FILES='$(LP_RTL_FILES)' GRADE_SETTINGS=$(COMPACT_SETTINGS) \
    GRADE_SETTINGS_SOURCES=flow/settings_lp.tcl RELEASE_STAGE=$(COMPACT_STAGE) RELEASE_DESIGN=lp/design.json \
    RELEASE_CONFIG=signoff/mcs_compact.toml NOTCH_DIR=$(1)/notch_route MODEL_CHECK_DIR=$(1)/model_check \
    LEAKAGE_DIR=$(1)/reports
COMPACT_BARE_MAKE = $(call compact_make,$(COMPACT_BARE)) PLACE_INPUT_STAGE=2_7_ram_gates RAM_GATES_INPUT_STAGE=2_5_pins
COMPACT_MAKE = $(call compact_make,$(COMPACT_LAYOUT)) SPARE_SITES=$(COMPACT_SPARE_SITES) PLACE_INPUT_STAGE=2_7_ram_gates

# the layout without spares: the RAM gates beside their macros, placed and globally routed
compact-bare-place: $(LP_SRC)/applied
	$(COMPACT_BARE_MAKE) place
.PHONY: compact-bare-place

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
compact-bare-congestion: $(CONGESTION_DIR)/compact_bare/guides.txt $(CONGESTION_DIR)/lp/guides.txt scripts/congestion_regions.py
	$(call congestion_table,compact_bare,$(COMPACT_BARE),compact L without spares)
compact-congestion: $(CONGESTION_DIR)/compact/guides.txt $(CONGESTION_DIR)/lp/guides.txt scripts/congestion_regions.py
	$(call congestion_table,compact,$(COMPACT_LAYOUT),mcs_compact)
.PHONY: compact-bare-congestion compact-congestion
