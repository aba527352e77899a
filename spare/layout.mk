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

# ECO 2 on the routed base layers, in metal only: the change's functions on spare cells, rewired and routed
$(eval $(call stage,8_eco2,eco2,$(BUILD_DIR)/7_eco.odb,$(CONSTRAINTS) flow/spare_settings.tcl $(ECO2_DIR)/synth.v \
    $(foreach corner,$(REPAIR_CORNERS),$(BUILD_DIR)/7_eco_$(corner).spef),\
    $(BUILT) OUTPUT_NETLIST=$(BUILD_DIR)/8_eco2.v REFERENCE_NETLIST=$(ECO2_DIR)/synth.v))
$(foreach corner,$(REPAIR_CORNERS),$(eval $(call corner_spef,8_eco2,$(corner)))\
    $(foreach mode,$(MODES),$(eval $(call corner_report,8_eco2,$(mode),$(corner)))))
eco2-reports: $(foreach corner,$(REPAIR_CORNERS),$(foreach mode,$(MODES),$(REPORTS_DIR)/8_eco2_$(mode)_$(corner).txt))
ECO2_MAKE = $(subst RELEASE_STAGE=$(SPARE_STAGE) RELEASE_DESIGN=eco/design.json RELEASE_CONFIG=signoff/mcs_spare.toml,\
    RELEASE_STAGE=8_eco2 RELEASE_DESIGN=eco2/design.json RELEASE_CONFIG=signoff/mcs_eco2.toml,$(SPARE_MAKE)) \
    VIEWS_DIR=$(SPARE_DIR)/views_eco2 OWN_DIR=$(SPARE_DIR)/own_eco2 NOTCH_DIR=$(SPARE_DIR)/notch_route_eco2
eco2-layout: $(ECO_SRC)/applied $(ECO2_SRC)/applied $(ECO2_DIR)/synth.v
	$(ECO2_MAKE) $(SPARE_DIR)/8_eco2.odb $(SPARE_DIR)/8_eco2.gds eco2-reports
.PHONY: eco2-reports eco2-layout
