DESIGN := mcs
DESIGN_TOP := mcs_top
THREADS ?= 8
QUEUES ?= 4

RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
BUILD_DIR ?= build/$(DESIGN)
REPORTS_DIR ?= $(BUILD_DIR)/reports
LOGS_DIR ?= $(BUILD_DIR)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE ?= constraints/mcs_func.sdc
SHIFT_SDC_FILE ?= constraints/mcs_shift.sdc
TIMING_CORNERS ?= slow
SCAN_SWAP_TCL ?= $(wildcard flow/scan_swap.tcl)
SCAN_STITCH_TCL ?= $(wildcard flow/scan_stitch.tcl)

include tools/tools.mk

SYNTH_NETLIST = $(BUILD_DIR)/synth.v
export DESIGN_TOP THREADS QUEUES RTL_FILES PLATFORM_DIR SDC_FILE TIMING_CORNERS REPORTS_DIR
export SYNTH_NETLIST SCAN_SWAP_TCL SCAN_STITCH_TCL

CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/util.tcl

.PHONY: synth floorplan place cts route final ci-flow clean versions
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/2_5_pins.odb
place: $(BUILD_DIR)/3_2_detail.odb $(BUILD_DIR)/3_2_detail.png

cts route final:
	@echo "the $@ stage is not part of the flow yet"
	@exit 1

$(BUILD_DIR) $(REPORTS_DIR) $(LOGS_DIR):
	mkdir -p $@

$(SYNTH_NETLIST): $(RTL_FILES) $(CONSTRAINTS) flow/settings.tcl $(SYNTHESIS_SCRIPT) | $(REPORTS_DIR) $(LOGS_DIR)
	/usr/bin/time -f "%e s, %M kB" -o $(LOGS_DIR)/1_synth.time \
	    $(RUN_SYNTHESIS) > $(LOGS_DIR)/1_synth.log 2>&1

# stage DATABASE, SCRIPT, INPUT, FURTHER INPUTS: each stage starts from the database of the one before
define stage
$(BUILD_DIR)/$(1).odb: $(3) flow/$(2).tcl $(FLOW_COMMON) $(4) | $(REPORTS_DIR) $(LOGS_DIR)
	$(if $(filter %.odb,$(3)),INPUT_DB=$(3)) OUTPUT_DB=$$@ OUTPUT_DEF=$(BUILD_DIR)/$(1).def \
	/usr/bin/time -f "%e s, %M kB" -o $(LOGS_DIR)/$(1).time \
	    $(RUN_LAYOUT) -log $(LOGS_DIR)/$(1).log flow/$(2).tcl > /dev/null
endef

$(eval $(call stage,2_1_floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call stage,2_2_macros,macros,$(BUILD_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_taps,taps,$(BUILD_DIR)/2_2_macros.odb,$(SCAN_SWAP_TCL)))
$(eval $(call stage,2_4_pdn,pdn,$(BUILD_DIR)/2_3_taps.odb))
$(eval $(call stage,2_5_pins,pins,$(BUILD_DIR)/2_4_pdn.odb))
$(eval $(call stage,3_1_global,place,$(BUILD_DIR)/2_5_pins.odb,$(CONSTRAINTS) $(SCAN_STITCH_TCL)))
$(eval $(call stage,3_2_detail,detail,$(BUILD_DIR)/3_1_global.odb,$(CONSTRAINTS)))

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	DEF_FILE=$(BUILD_DIR)/$*.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS_DIR)/$*.picture.log 2>&1

# constraints in both modes, endpoints, macros and supplies on the placed database
ci-flow: $(BUILD_DIR)/3_1_global.odb flow/check.tcl $(CHECK_SCRIPT) $(CONSTRAINTS)
	for sdc in $(SDC_FILE) $(SHIFT_SDC_FILE); do \
	    INPUT_DB=$< SDC_FILE=$$sdc $(CHECK_LAYOUT) -log $(LOGS_DIR)/check_$$(basename $$sdc .sdc).log \
	        $(CHECK_SCRIPT) > /dev/null || exit 1; \
	done

clean:
	rm -rf $(BUILD_DIR)

versions:
	@for tool in $(VERSION_COMMANDS); do $$tool --version; done
