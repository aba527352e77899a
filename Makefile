DESIGN := mcs
DESIGN_TOP := mcs_top
THREADS ?= 8
QUEUES ?= 3

RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
BUILD_DIR ?= build/$(DESIGN)
REPORTS_DIR ?= $(BUILD_DIR)/reports
LOGS_DIR ?= $(BUILD_DIR)/logs
VIEWS_DIR ?= $(BUILD_DIR)/views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE ?= constraints/mcs_func.sdc
SHIFT_SDC_FILE ?= constraints/mcs_shift.sdc
TIMING_CORNERS ?= slow
FLOW_SDC_FILE ?= constraints/mcs_flow.sdc
VIEWS_SDC_FILE ?= constraints/mcs_views.sdc
REPAIR_CORNERS ?= slow fast
ECO_DIR := build/eco1
# the released layout, which the views and the own checks are made from
RELEASE_STAGE ?= 8_eco1
ECO_SRC := $(ECO_DIR)/src
SCAN_SWAP_TCL ?= $(wildcard flow/scan_swap.tcl)
SCAN_STITCH_TCL ?= $(wildcard flow/scan_stitch.tcl)
# a grade's own layout settings, read after flow/settings.tcl; none for the base grade
GRADE_SETTINGS ?=

include tools/tools.mk

SYNTH_NETLIST = $(BUILD_DIR)/synth.v
export DESIGN_TOP THREADS QUEUES RTL_FILES PLATFORM_DIR SDC_FILE TIMING_CORNERS REPORTS_DIR
export SYNTH_NETLIST SCAN_SWAP_TCL SCAN_STITCH_TCL GRADE_SETTINGS

CONSTRAINTS := $(wildcard constraints/*.sdc)
# settings files that a grade's own settings source in turn
GRADE_SETTINGS_SOURCES ?=
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/util.tcl $(GRADE_SETTINGS) $(GRADE_SETTINGS_SOURCES)

.PHONY: synth floorplan place cts route final gds eco eco-reports eco1 eco1-reports views reports ci-flow clean versions
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/2_5_pins.odb
place: $(BUILD_DIR)/3_2_detail.odb $(BUILD_DIR)/3_2_detail.png

cts: $(BUILD_DIR)/4_1_cts.odb $(BUILD_DIR)/4_1_cts.png
route: $(BUILD_DIR)/5_2_drt.odb $(BUILD_DIR)/5_2_drt.png
final: $(BUILD_DIR)/6_final.odb reports gds
gds: $(BUILD_DIR)/6_final.gds
eco: $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco.gds eco-reports
eco1: $(BUILD_DIR)/8_eco1.odb $(BUILD_DIR)/8_eco1.gds eco1-reports $(ECO_DIR)/synth.v

$(BUILD_DIR) $(REPORTS_DIR) $(LOGS_DIR):
	mkdir -p $@

$(SYNTH_NETLIST): $(RTL_FILES) $(CONSTRAINTS) flow/settings.tcl $(GRADE_SETTINGS) $(SYNTHESIS_SCRIPT) | $(REPORTS_DIR) $(LOGS_DIR)
	/usr/bin/time -f "%e s, %M kB" -o $(LOGS_DIR)/1_synth.time \
	    $(RUN_SYNTHESIS) > $(LOGS_DIR)/1_synth.log 2>&1

# stage DATABASE, SCRIPT, INPUT, FURTHER INPUTS, SETTINGS: each stage starts from the database of the one before
define stage
$(BUILD_DIR)/$(1).odb: $(3) flow/$(2).tcl $(FLOW_COMMON) $(4) | $(REPORTS_DIR) $(LOGS_DIR)
	$(if $(filter %.odb,$(3)),INPUT_DB=$(3)) OUTPUT_DB=$$@ OUTPUT_DEF=$(BUILD_DIR)/$(1).def $(5) \
	/usr/bin/time -f "%e s, %M kB" -o $(LOGS_DIR)/$(1).time \
	    $(RUN_LAYOUT) -log $(LOGS_DIR)/$(1).log flow/$(2).tcl > /dev/null
endef

$(eval $(call stage,2_1_floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call stage,2_2_macros,macros,$(BUILD_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_taps,taps,$(BUILD_DIR)/2_2_macros.odb,$(SCAN_SWAP_TCL)))
$(eval $(call stage,2_4_pdn,pdn,$(BUILD_DIR)/2_3_taps.odb))
$(eval $(call stage,2_5_pins,pins,$(BUILD_DIR)/2_4_pdn.odb))
# a layout with spare cells places them after the pins, ahead of global placement
PLACE_INPUT_STAGE ?= 2_5_pins
SPARE_SITES := spare/clusters.txt
$(eval $(call stage,2_6_spares,spares,$(BUILD_DIR)/2_5_pins.odb,$(SPARE_SITES) flow/spare_settings.tcl,SPARE_SITES=$(SPARE_SITES)))
$(eval $(call stage,3_1_global,place,$(BUILD_DIR)/$(PLACE_INPUT_STAGE).odb,$(CONSTRAINTS) $(SCAN_STITCH_TCL)))
$(eval $(call stage,3_2_detail,detail,$(BUILD_DIR)/3_1_global.odb,$(CONSTRAINTS)))

# from the clock tree on, the stages time the slow and the fast corner with the scan enable free
BUILT := SDC_FILE=$(FLOW_SDC_FILE) TIMING_CORNERS='$(REPAIR_CORNERS)'
$(eval $(call stage,4_1_cts,cts,$(BUILD_DIR)/3_2_detail.odb,$(CONSTRAINTS),$(BUILT)))
$(eval $(call stage,5_1_grt,groute,$(BUILD_DIR)/4_1_cts.odb,$(CONSTRAINTS),$(BUILT)))
$(eval $(call stage,5_2_drt,droute,$(BUILD_DIR)/5_1_grt.odb,$(CONSTRAINTS),$(BUILT)))
$(eval $(call stage,6_1_fill,fill,$(BUILD_DIR)/5_2_drt.odb,,$(BUILT)))
$(eval $(call stage,6_final,final,$(BUILD_DIR)/6_1_fill.odb,$(CONSTRAINTS),$(BUILT) OUTPUT_NETLIST=$(BUILD_DIR)/6_final.v))
$(eval $(call stage,7_eco,eco,$(BUILD_DIR)/6_final.odb,$(CONSTRAINTS) $(foreach corner,$(REPAIR_CORNERS),$(BUILD_DIR)/6_final_$(corner).spef),\
    $(BUILT) OUTPUT_NETLIST=$(BUILD_DIR)/7_eco.v))

# ECO 1 on the routed 1.0 database: new gates in the changed registers' next-state cones only
$(eval $(call stage,8_eco1,eco1,$(BUILD_DIR)/7_eco.odb,$(CONSTRAINTS) eco/rtl.patch \
    $(foreach corner,$(REPAIR_CORNERS),$(BUILD_DIR)/7_eco_$(corner).spef),$(BUILT) OUTPUT_NETLIST=$(BUILD_DIR)/8_eco1.v))

# parasitics and timing of a routed database, one session for each corner and mode, as sign-off times it
MODES := func shift
MODE_SDC_func := $(SDC_FILE)
MODE_SDC_shift := $(SHIFT_SDC_FILE)
FINAL_REPORTS := $(foreach corner,$(REPAIR_CORNERS),$(foreach mode,$(MODES),$(REPORTS_DIR)/6_final_$(mode)_$(corner).txt))
reports: $(FINAL_REPORTS)

define corner_spef
$(BUILD_DIR)/$(1)_$(2).spef: $(BUILD_DIR)/$(1).odb flow/extract.tcl $(FLOW_COMMON)
	INPUT_DB=$(BUILD_DIR)/$(1).odb OUTPUT_SPEF=$$@ TIMING_CORNERS=$(2) \
	    $(RUN_LAYOUT) -log $(LOGS_DIR)/$(1)_$(2).extract.log flow/extract.tcl > /dev/null
endef

define corner_report
$(REPORTS_DIR)/$(1)_$(2)_$(3).txt: $(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1)_$(3).spef flow/report.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	INPUT_DB=$(BUILD_DIR)/$(1).odb SPEF_FILE=$(BUILD_DIR)/$(1)_$(3).spef SDC_FILE=$(MODE_SDC_$(2)) TIMING_CORNERS=$(3) \
	    MODE=$(2) OUTPUT_REPORT=$$@ $(RUN_LAYOUT) -log $(LOGS_DIR)/$(1)_$(2)_$(3).report.log flow/report.tcl > /dev/null
endef
$(foreach stage,6_final 7_eco 8_eco1,$(foreach corner,$(REPAIR_CORNERS),$(eval $(call corner_spef,$(stage),$(corner)))\
    $(foreach mode,$(MODES),$(eval $(call corner_report,$(stage),$(mode),$(corner))))))
eco-reports: $(foreach corner,$(REPAIR_CORNERS),$(foreach mode,$(MODES),$(REPORTS_DIR)/7_eco_$(mode)_$(corner).txt))
eco1-reports: $(foreach corner,$(REPAIR_CORNERS),$(foreach mode,$(MODES),$(REPORTS_DIR)/8_eco1_$(mode)_$(corner).txt))

# the layout's DEF merged with the cells' GDS by the platform's layer map; the kit has no layout of the RAMs,
# which stay empty cells
VT_TAGS := R L
GDS_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_GDS_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram7_.*
$(BUILD_DIR)/%.gds: $(BUILD_DIR)/%.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD_DIR)/$*.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach file,$(GDS_LEF_FILES),--lef $(file)) $(foreach file,$(CELL_GDS_FILES),--gds $(file)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@ > $(LOGS_DIR)/$*.gds.log 2>&1

# views of the block for a parent design, all from the final layout
VIEW_TARGETS := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef $(foreach corner,$(REPAIR_CORNERS),_$(corner).lib) \
    $(foreach mode,$(MODES),_$(mode).sdc) _vt_mix.txt)
VIEW_FILES := $(sort $(VIEW_TARGETS) $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.v $(foreach corner,$(REPAIR_CORNERS),_$(corner).spef)))
views: $(VIEW_TARGETS)
	@for file in $(VIEW_FILES); do \
	    if [ -s $$file ]; then ls -l $$file; else echo "views: $$file is missing"; exit 1; fi; \
	done

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(BUILD_DIR)/$(RELEASE_STAGE).gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# the abstract of the L, the netlist and the parasitics of each corner; the pins are cut out of the obstruction
# by their layers' spacings from the technology LEF
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(BUILD_DIR)/$(RELEASE_STAGE).odb flow/views.tcl flow/abstract_lef.py $(TECH_LEF) $(FLOW_COMMON) \
        $(foreach corner,$(REPAIR_CORNERS),$(BUILD_DIR)/$(RELEASE_STAGE)_$(corner).spef)
	mkdir -p $(VIEWS_DIR)
	INPUT_DB=$< VIEWS_DIR=$(VIEWS_DIR) TIMING_CORNERS=slow VIEW=abstract ABSTRACT_LEF=$(BUILD_DIR)/$(RELEASE_STAGE)_abstract.lef \
	    SPEF_CORNERS='$(REPAIR_CORNERS)' $(RUN_LAYOUT) -log $(LOGS_DIR)/views_abstract.log flow/views.tcl > /dev/null
	python3 flow/abstract_lef.py $(BUILD_DIR)/$(RELEASE_STAGE)_abstract.lef --def $(BUILD_DIR)/$(RELEASE_STAGE).def --tech $(TECH_LEF) --output $@

# timing models one corner a session, without the input drivers
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(BUILD_DIR)/$(RELEASE_STAGE).odb $(BUILD_DIR)/$(RELEASE_STAGE)_%.spef flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	mkdir -p $(VIEWS_DIR)
	INPUT_DB=$< VIEWS_DIR=$(VIEWS_DIR) SDC_FILE=$(VIEWS_SDC_FILE) TIMING_CORNERS=$* VIEW=timing \
	    SPEF_FILE=$(BUILD_DIR)/$(RELEASE_STAGE)_$*.spef $(RUN_LAYOUT) -log $(LOGS_DIR)/views_$*.log flow/views.tcl > /dev/null

# the SDC of each mode, written at the slow corner and read back alone on the views' netlist and parasitics
# (written with the abstract) at each corner: every name must match, nothing may be sourced, and the slow
# corner must give the writer's slacks
VIEW_SDC_CORNER := slow
$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(BUILD_DIR)/$(RELEASE_STAGE).odb $(VIEWS_DIR)/$(DESIGN_TOP).lef flow/views.tcl flow/sdc_readback.tcl \
        $(SDC_READBACK_SCRIPT) $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD_DIR)/$(RELEASE_STAGE)_$(VIEW_SDC_CORNER).spef
	INPUT_DB=$< VIEWS_DIR=$(VIEWS_DIR) SDC_FILE=$(MODE_SDC_$*) TIMING_CORNERS=$(VIEW_SDC_CORNER) VIEW=sdc MODE=$* \
	    SPEF_FILE=$(BUILD_DIR)/$(RELEASE_STAGE)_$(VIEW_SDC_CORNER).spef SLACK_FILE=$(LOGS_DIR)/views_$*.slack \
	    $(RUN_LAYOUT) -log $(LOGS_DIR)/views_$*.log flow/views.tcl > /dev/null
	for corner in $(REPAIR_CORNERS); do \
	    SYNTH_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v SPEF_FILE=$(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.spef SDC_FILE=$@ \
	        TIMING_CORNERS=$$corner SLACK_FILE=$(LOGS_DIR)/views_$*.slack SLACK_CORNER=$(VIEW_SDC_CORNER) \
	        $(CHECK_LAYOUT) -log $(LOGS_DIR)/views_$*_$${corner}_readback.log $(SDC_READBACK_SCRIPT) > /dev/null || exit 1; \
	done
	if grep -nE '^[[:space:]]*source([[:space:]]|$$)' $@; then echo "$@ sources another file"; exit 1; fi

$(VIEWS_DIR)/$(DESIGN_TOP)_vt_mix.txt: $(BUILD_DIR)/$(RELEASE_STAGE).odb scripts/vt_mix.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/vt_mix.py $(BUILD_DIR)/$(RELEASE_STAGE).def --report $@

# timing models against the block: worst slack of each port group through a parent of one model and
# through the flat layout, each corner and side in a session of its own
MODEL_CHECK_DIR ?= $(BUILD_DIR)/model_check
MODEL_TOLERANCE := 2
PARENT_FILES := parent/mcs_parent.v parent/mcs_parent.sdc
# core_clk period of the parent, in ps: the grade's
MODEL_CORE_PERIOD ?= 1250
$(MODEL_CHECK_DIR)/block_%.txt: $(BUILD_DIR)/$(RELEASE_STAGE).odb $(BUILD_DIR)/$(RELEASE_STAGE)_%.spef flow/model_check.tcl $(FLOW_COMMON) \
        $(CONSTRAINTS)
	mkdir -p $(MODEL_CHECK_DIR)
	SIDE=block INPUT_DB=$< SPEF_FILE=$(BUILD_DIR)/$(RELEASE_STAGE)_$*.spef TIMING_CORNERS=$* OUTPUT_TABLE=$@ \
	    $(RUN_LAYOUT) -log $(LOGS_DIR)/model_check_block_$*.log flow/model_check.tcl > /dev/null
$(MODEL_CHECK_DIR)/model_%.txt: $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(MODEL_CHECK_DIR)/block_%.txt $(PARENT_FILES) \
        flow/model_check.tcl flow/settings.tcl
	SIDE=model MODEL_LIB=$< BLOCK_TABLE=$(MODEL_CHECK_DIR)/block_$*.txt PARENT_NETLIST=parent/mcs_parent.v \
	    PARENT_SDC=parent/mcs_parent.sdc CORE_PERIOD=$(MODEL_CORE_PERIOD) TIMING_CORNERS=$* OUTPUT_TABLE=$@ \
	    $(RUN_LAYOUT) -log $(LOGS_DIR)/model_check_model_$*.log flow/model_check.tcl > /dev/null
model-check: $(foreach corner,$(REPAIR_CORNERS),$(MODEL_CHECK_DIR)/block_$(corner).txt $(MODEL_CHECK_DIR)/model_$(corner).txt)
	python3 scripts/model_compare.py --tolerance $(MODEL_TOLERANCE) $^ > $(MODEL_CHECK_DIR)/compare.txt; \
	    status=$$?; cat $(MODEL_CHECK_DIR)/compare.txt; exit $$status
.PHONY: model-check

# a parent routed to the block's notch pins through the abstract, with a stand-in for the buffer manager in the
# notch; the kit's technology LEF leaves out the OVERLAP layer that the abstract states the L on, so the parent
# reads a copy with it
NOTCH_DIR ?= build/notch_route
$(NOTCH_DIR)/asap7_tech_overlap.lef: $(TECH_LEF) parent/tech_lef.py
	mkdir -p $(NOTCH_DIR)
	python3 parent/tech_lef.py $< --output $@
$(NOTCH_DIR)/notch_route.txt: THREADS := 4
$(NOTCH_DIR)/notch_route.txt: $(NOTCH_DIR)/asap7_tech_overlap.lef $(VIEWS_DIR)/$(DESIGN_TOP).lef parent/notch_route.tcl \
        parent/notch_parent.v flow/settings.tcl
	OUTPUT_DIR=$(NOTCH_DIR) TECH_LEF=$< BLOCK_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef PARENT_NETLIST=parent/notch_parent.v \
	    $(RUN_LAYOUT) -log $(NOTCH_DIR)/notch_route.log parent/notch_route.tcl > /dev/null
notch-route: $(NOTCH_DIR)/notch_route.txt
	cat $<
	grep -q '^notch routing: clean$$' $<
.PHONY: notch-route

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	DEF_FILE=$(BUILD_DIR)/$*.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS_DIR)/$*.picture.log 2>&1

# the new cells of ECO 1 highlighted beside the counters; selection needs the viewer, drawn off screen
$(BUILD_DIR)/8_eco1_cells.png: $(BUILD_DIR)/8_eco1.odb flow/picture_eco1.tcl
	echo 'source flow/picture_eco1.tcl; exit' > $(BUILD_DIR)/picture_eco1_run.tcl
	DEF_FILE=$(BUILD_DIR)/8_eco1.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash $(BUILD_DIR)/picture_eco1_run.tcl > $(LOGS_DIR)/8_eco1_cells.picture.log 2>&1
pictures: $(BUILD_DIR)/$(RELEASE_STAGE).png $(BUILD_DIR)/8_eco1_cells.png
.PHONY: pictures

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

include tools/equiv.mk

# ECO 1: the change's RTL, model and bench are patches applied to a copy of the 1.0 sources, which is then
# synthesized as the reference netlist of the change
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/tb.patch)
$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@
eco1-src: $(ECO_SRC)/applied
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
$(ECO_DIR)/synth.v: $(ECO_SRC)/applied $(CONSTRAINTS) flow/settings.tcl $(SYNTHESIS_SCRIPT)
	mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	RTL_FILES='$(ECO_RTL_FILES)' SYNTH_NETLIST=$@ REPORTS_DIR=$(ECO_DIR)/reports \
	/usr/bin/time -f "%e s, %M kB" -o $(ECO_DIR)/logs/1_synth.time \
	    $(RUN_SYNTHESIS) > $(ECO_DIR)/logs/1_synth.log 2>&1
eco1-synth: $(ECO_DIR)/synth.v
.PHONY: eco1-src eco1-synth

# leakage of the released layout at the typical and the slow corner, a session each
LEAKAGE_CORNERS := typical slow
LEAKAGE_DIR ?= $(REPORTS_DIR)
$(LEAKAGE_DIR)/leakage_%.txt: $(BUILD_DIR)/$(RELEASE_STAGE).odb flow/leakage.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	INPUT_DB=$< SDC_FILE=$(SDC_FILE) TIMING_CORNERS=$* OUTPUT_REPORT=$@ \
	    $(RUN_LAYOUT) -log $(LOGS_DIR)/leakage_$*.log flow/leakage.tcl > /dev/null
leakage: $(foreach corner,$(LEAKAGE_CORNERS),$(LEAKAGE_DIR)/leakage_$(corner).txt)
.PHONY: leakage

# the project's own checks of the final layout, beside the sign-off command
FINAL_STAGE := $(RELEASE_STAGE)
OWN_DIR := $(BUILD_DIR)/own

# the release's RTL, model and bench: the ECO copy
RELEASE_DESIGN := $(if $(filter 8_eco1,$(RELEASE_STAGE)),eco/design.json,design.json)
RELEASE_CONFIG := $(if $(filter 8_eco1,$(RELEASE_STAGE)),signoff/mcs_eco1.toml,signoff/mcs.toml)
four-state: $(if $(filter 8_eco1,$(RELEASE_STAGE)),$(ECO_SRC)/applied)
	mkdir -p $(OWN_DIR)
	python3 scripts/four_state_check.py --design $(RELEASE_DESIGN) --config $(RELEASE_CONFIG) --work $(OWN_DIR)/four_state

# the same runs against a drop FIFO that gives a parity notice from the RAM the arrival's pointer; the bench
# must fail them on that pointer
bench-bad-pointer:
	rm -rf $(OWN_DIR)/bench_bad_pointer_rtl
	mkdir -p $(OWN_DIR)/bench_bad_pointer_rtl
	cp -r rtl $(OWN_DIR)/bench_bad_pointer_rtl/
	patch -s -p1 -d $(OWN_DIR)/bench_bad_pointer_rtl < tests/cases/drop_fifo_error_pointer.patch
	python3 scripts/four_state_check.py --rtl $(OWN_DIR)/bench_bad_pointer_rtl/rtl --work $(OWN_DIR)/bench_bad_pointer \
	    > $(OWN_DIR)/bench_bad_pointer.txt; status=$$?; cat $(OWN_DIR)/bench_bad_pointer.txt; \
	    [ $$status -eq 1 ] && grep -q '^four-state check FAILED: drops: ERROR .*deq_error 1 pointer' $(OWN_DIR)/bench_bad_pointer.txt

scan-shift: $(BUILD_DIR)/$(FINAL_STAGE).odb
	mkdir -p $(OWN_DIR)
	python3 scripts/scan_shift_check.py $(BUILD_DIR)/$(FINAL_STAGE).v --chains $(REPORTS_DIR)/scan_chains.txt \
	    --work $(OWN_DIR)/scan_shift

vt-mix: $(BUILD_DIR)/$(FINAL_STAGE).odb
	python3 scripts/vt_mix.py $(BUILD_DIR)/$(FINAL_STAGE).def

abstract: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	python3 scripts/abstract_check.py $< --def $(BUILD_DIR)/$(FINAL_STAGE).def --tech $(TECH_LEF)

# the outline and utilization of the settings, a layout of another outline's own read after the base's
OUTLINE_SETTINGS ?= flow/settings.tcl
outline: $(BUILD_DIR)/$(FINAL_STAGE).odb
	python3 scripts/floorplan_check.py $(BUILD_DIR)/2_5_pins.def $(foreach file,$(OUTLINE_SETTINGS),--settings $(file)) \
	    --stage floorplan
	python3 scripts/floorplan_check.py $(BUILD_DIR)/$(FINAL_STAGE).def $(foreach file,$(OUTLINE_SETTINGS),--settings $(file)) \
	    --stage placed --chains $(REPORTS_DIR)/scan_chains.txt

# feed points of the chip's bumps for static IR; the file is committed with this generator
BUMP_PITCH := 43.2
bumps: $(BUILD_DIR)/$(FINAL_STAGE).odb scripts/bump_sources.py
	python3 scripts/bump_sources.py $(BUILD_DIR)/$(FINAL_STAGE).def --pitch $(BUMP_PITCH) --origin 12.6 15.9 \
	    > signoff/mcs.bumps.toml

# clock skew, insertion and clock-pin slew at each corner come with the final timing reports
clock-reports: $(if $(filter 8_eco1,$(RELEASE_STAGE)),eco1-reports,$(if $(filter 8_eco2,$(RELEASE_STAGE)),eco2-reports,eco-reports))

# the routed 1.0 database, which ECO 1 starts from, rebuilds bit for bit; the checksum is that of release 1.0
release-1.0-rebuilt: $(BUILD_DIR)/7_eco.odb
	sha256sum -c runs/release_1_0.sha256

# every DEF of this checkout rebuilds bit for bit: 1.0, 1.1, the 1.2 grade and the base layers and ECO 2 of 1.3 as
# released, and the layouts of 1.4's function and of the derivative with the mends of fixes/
RELEASED_DEFS := runs/released_defs.sha256
released-defs:
	sha256sum -c $(RELEASED_DEFS)

# a copy of the 1.5 DEF with one cell moved by a site must fail the check, and only that DEF
RELEASED_DEFS_BAD := build/released_defs_bad
released-defs-bad: build/mcs_compact/7_eco.def
	mkdir -p $(RELEASED_DEFS_BAD)
	perl -pe 'if (!$$moved && s/\+ PLACED \( (\d+) /"+ PLACED ( " . ($$1 + 54) . " "/e) { $$moved = 1 }' $< \
	    > $(RELEASED_DEFS_BAD)/7_eco.def
	sed 's#  $<$$#  $(RELEASED_DEFS_BAD)/7_eco.def#' $(RELEASED_DEFS) > $(RELEASED_DEFS_BAD)/released_defs.sha256
	sha256sum -c $(RELEASED_DEFS_BAD)/released_defs.sha256 > $(RELEASED_DEFS_BAD)/check.txt 2>&1; status=$$?; \
	    cat $(RELEASED_DEFS_BAD)/check.txt; [ $$status -eq 1 ] && [ $$(grep -c ': FAILED$$' $(RELEASED_DEFS_BAD)/check.txt) -eq 1 ] && \
	    grep -q '^$(RELEASED_DEFS_BAD)/7_eco.def: FAILED$$' $(RELEASED_DEFS_BAD)/check.txt
.PHONY: released-defs released-defs-bad

own-checks: vt-mix outline abstract model-check notch-route scan-shift four-state eco1-bound eco1-equiv clock-reports \
    leakage release-1.0-rebuilt

# the derivative's layout and views first, with the routed mcs_lp that its [frozen] table reads, then its sign-off
# in the background while every other layout and its views are built in two lanes, the released DEFs' checksums
# are checked and the other sign-off runs follow one at a time, with the own checks of each layout beside them. A run of mcs_lp took up to 26.5 GB and its own checks
# 1.5 GB (run 022, measured by scripts/peak_memory.py over the whole process tree), and a layout stage under 2 GB
# (run 033), so one run with the layout lanes or the own checks fits the machine's 47 GB, and two runs side by side
# do not: in run 019 three runs of two lanes were killed for memory. The checks that need sign-off's parasitics or
# power wait for their run.
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_FIRST_CONFIGS := mcs_4k
SIGNOFF_FIRST_LAYOUTS := lp-layout table4k-layout table4k-views
SIGNOFF_CONFIGS := mcs_compact_900 mcs_compact mcs_lp mcs_spare mcs mcs_eco2 mcs_eco1 mcs_900
SIGNOFF_SOURCES := eco1-src eco2-src lp-src grade900-src compact900-src table4k-src
SIGNOFF_LANE_1 := eco eco1 views grade900 grade900-views spare-base spare-views eco2-layout eco2-views
SIGNOFF_LANE_2 := lp-layout lp-views compact-layout compact-views compact900-layout compact900-views
BEFORE_SIGNOFF_SETS := released-defs released-defs-bad
OWN_CHECK_SETS := table4k-own-checks compact900-own-checks compact-own-checks lp-own-checks own-checks \
    grade900-own-checks spare-own-checks
AFTER_SIGNOFF_SETS := table4k-ram-power=mcs_4k table4k-ram-power-bad=mcs_4k table4k-worst-paths=mcs_4k \
    table4k-drop-map-bad=mcs_4k \
    compact900-ram-power=mcs_compact_900 compact900-ram-power-bad=mcs_compact_900 \
    compact-ram-power=mcs_compact compact-ram-power-bad=mcs_compact lp-ram-power=mcs_lp lp-ram-power-bad=mcs_lp \
    eco2-own-checks=mcs_eco2
signoff-layouts:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory $(SIGNOFF_SOURCES)
	$(MAKE) --no-print-directory $(SIGNOFF_LANE_1) > $(SIGNOFF_LOGS)/lane_1.log 2>&1 & lane_1=$$!; \
	    $(MAKE) --no-print-directory $(SIGNOFF_LANE_2) > $(SIGNOFF_LOGS)/lane_2.log 2>&1; status_2=$$?; \
	    wait $$lane_1; status_1=$$?; echo "layout lanes: $$status_1 $$status_2"; \
	    [ $$status_1 -eq 0 ] && [ $$status_2 -eq 0 ]
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory $(SIGNOFF_SOURCES)
	$(MAKE) --no-print-directory $(SIGNOFF_FIRST_LAYOUTS) > $(SIGNOFF_LOGS)/first_layouts.log 2>&1
	MAKE='$(MAKE)' bash scripts/release_signoff.sh $(SIGNOFF_LOGS) '$(BEFORE_SIGNOFF_SETS)' '$(SIGNOFF_CONFIGS)' \
	    '$(OWN_CHECK_SETS)' '$(AFTER_SIGNOFF_SETS)' '$(SIGNOFF_FIRST_CONFIGS)' signoff-layouts

ci:
	bash scripts/ci.sh

.PHONY: four-state bench-bad-pointer scan-shift vt-mix outline abstract bumps clock-reports release-1.0-rebuilt own-checks signoff \
    signoff-layouts ci

# the ECO copy with a counter read that clears to 0 and so loses the drops counted at its edge; the drops run of
# the bench with the bound counter check must fail on it, at the assertion and at the pins
ECO_BAD_CLEAR_DIR := $(ECO_DIR)/bad_clear
eco1-bad-clear: $(ECO_SRC)/applied
	rm -rf $(ECO_BAD_CLEAR_DIR)
	mkdir -p $(ECO_BAD_CLEAR_DIR)
	cp -r $(ECO_SRC)/rtl $(ECO_BAD_CLEAR_DIR)/
	patch -s -p1 -d $(ECO_BAD_CLEAR_DIR) < tests/cases/eco1_clear_ignores_increment.patch
	python3 scripts/four_state_check.py --design eco/design.json --config signoff/mcs_eco1.toml --extra-bench \
	    --rtl $(ECO_BAD_CLEAR_DIR)/rtl --tests drops --work $(ECO_BAD_CLEAR_DIR)/run > $(ECO_BAD_CLEAR_DIR).txt; \
	    status=$$?; cat $(ECO_BAD_CLEAR_DIR).txt; \
	    [ $$status -eq 1 ] && grep -q '^four-state check FAILED: drops: .*counter check: ZERO_DROPS 0 after [0-9]* with increment [12]' \
	        $(ECO_BAD_CLEAR_DIR).txt && grep -q '^ERROR drops: .*read of 40[45] returned' $(ECO_BAD_CLEAR_DIR)/run/drops.log
.PHONY: eco1-bad-clear

# the same bench on the ECO copy as released, which sign-off runs as an extra bench only below a release
eco1-bound: $(ECO_SRC)/applied
	mkdir -p $(OWN_DIR)
	python3 scripts/four_state_check.py --design eco/design.json --config signoff/mcs_eco1.toml --extra-bench \
	    --tests drops reset_cfg --work $(OWN_DIR)/eco1_bound
.PHONY: eco1-bound

# proofs and benches outside CI
PROOF_DIR := build/proofs

# k-induction on the queue manager: the notice term of the refill read never holds a read
proof-refill-hold:
	python3 scripts/refill_hold_proof.py --work $(PROOF_DIR)/refill_hold

# the same proof on a manager whose reads stop above one waiting notice, which the bench shows is reached;
# it must fail with a counterexample
proof-refill-hold-bad:
	rm -rf $(PROOF_DIR)/refill_hold_bad_rtl
	mkdir -p $(PROOF_DIR)/refill_hold_bad_rtl
	cp -r rtl $(PROOF_DIR)/refill_hold_bad_rtl/
	patch -s -p1 -d $(PROOF_DIR)/refill_hold_bad_rtl < tests/cases/refill_hold_limit_one.patch
	python3 scripts/refill_hold_proof.py --rtl $(PROOF_DIR)/refill_hold_bad_rtl/rtl --work $(PROOF_DIR)/refill_hold_bad \
	    > $(PROOF_DIR)/refill_hold_bad.txt; status=$$?; cat $(PROOF_DIR)/refill_hold_bad.txt; \
	    [ $$status -eq 1 ] && grep -q '^hold_[0-7] *FAIL .*failed assertion' $(PROOF_DIR)/refill_hold_bad.txt

# the bench on copies of the RTL and bench at the other allowed values of QUEUES, judged by sign-off's design
# and bench checks
BENCH_QUEUES := 4 5
bench-queues:
	python3 scripts/bench_queues.py $(BENCH_QUEUES) --work build/bench_queues -j 4

# the same on copies whose refill reads stop above one waiting notice; the drops run must fail
bench-queues-bad:
	python3 scripts/bench_queues.py 4 --work build/bench_queues_bad -j 4 --patch tests/cases/refill_hold_limit_one.patch \
	    > build/bench_queues_bad.txt; status=$$?; cat build/bench_queues_bad.txt; \
	    [ $$status -eq 1 ] && grep -q 'fail .*test=drops' build/bench_queues_bad.txt

.PHONY: proof-refill-hold proof-refill-hold-bad bench-queues bench-queues-bad

# the ECO bench against two wrong models of the counters: one in which a PARITY_DROPS read cut by a cfg reset keeps
# the count, and one in which a core reset keeps the counts; reset_cfg and reset_core must fail on them at a read
ECO_BAD_MODEL_DIR := $(ECO_DIR)/bad_model
define eco1_bad_model
	rm -rf $(ECO_BAD_MODEL_DIR)/$(1)
	mkdir -p $(ECO_BAD_MODEL_DIR)/$(1)
	cp -r $(ECO_SRC)/model $(ECO_BAD_MODEL_DIR)/$(1)/
	patch -s -p1 -d $(ECO_BAD_MODEL_DIR)/$(1) < tests/cases/$(1).patch
	python3 scripts/four_state_check.py --design eco/design.json --config signoff/mcs_eco1.toml --tests $(2) \
	    --bench-file $(ECO_BAD_MODEL_DIR)/$(1)/model/mcs_model.sv --work $(ECO_BAD_MODEL_DIR)/$(1)/run \
	    > $(ECO_BAD_MODEL_DIR)/$(1).txt; status=$$?; cat $(ECO_BAD_MODEL_DIR)/$(1).txt; \
	    [ $$status -eq 1 ] && grep -q '$(3)' $(ECO_BAD_MODEL_DIR)/$(1).txt
endef
eco1-bad-models: $(ECO_SRC)/applied
	$(call eco1_bad_model,eco1_model_cut_parity_read_kept,reset_cfg,^four-state check FAILED: reset_cfg: ERROR .*read of 405 returned)
	$(call eco1_bad_model,eco1_model_counts_kept_in_reset,reset_core,^four-state check FAILED: reset_core: ERROR .*read of 40[45] returned)
.PHONY: eco1-bad-models

include grade900/grade900.mk
include eco2/eco2.mk
include eco2/bench.mk
include spare/spare.mk
include spare/layout.mk
include lp/lp.mk
include lp/scope.mk
include compact/compact.mk
include compact900/compact900.mk
include compact900/bench.mk
include table4k/table4k.mk
