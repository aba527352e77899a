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

# cluster sites from the logic of the routed 1.1 layout; spare/clusters.txt is committed from this rule
spare-sites: $(BUILD_DIR)/8_eco1.odb flow/spare_sites.tcl flow/spare_settings.tcl $(FLOW_COMMON)
	INPUT_DB=$< OUTPUT_SITES=$(SPARE_SITES) TIMING_CORNERS=slow \
	    $(RUN_LAYOUT) -log $(LOGS_DIR)/spare_sites.log flow/spare_sites.tcl > /dev/null
.PHONY: spare-synth spare-place spare-route spare-base spare-sites
