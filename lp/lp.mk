# release 1.4: the ECO 2 copy with each RAM's clock gated by its own enable; only the RTL is patched, and the
# model, bench and design description are the ECO 2 copy's
LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCH := lp/rtl.patch

include fixes/fixes.mk

$(LP_SRC)/applied: $(ECO2_SRC)/applied $(LP_PATCH)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb $(LP_SRC)/
	patch -s -p1 -d $(LP_SRC) < $(LP_PATCH)
	touch $@
lp-src: $(LP_SRC)/applied

.PHONY: lp-src

# the layout: the mended copy synthesized and laid out on the 1.1 floorplan in a build folder of its own, with a
# spare set that has floors at the register groups and the RAM gates placed beside their macros ahead of global
# placement; its last stage is the repair on the routed database
LP_LAYOUT := build/mcs_lp
LP_STAGE := 7_eco
LP_SPARE_SITES := lp/spare_clusters.txt
LP_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(LP_LAYOUT) REPORTS_DIR=$(LP_LAYOUT)/reports LOGS_DIR=$(LP_LAYOUT)/logs \
    VIEWS_DIR=$(LP_LAYOUT)/views OWN_DIR=$(LP_LAYOUT)/own RTL_FILES='$(FIX_RTL_FILES)' GRADE_SETTINGS=flow/settings_lp.tcl \
    SPARE_SITES=$(LP_SPARE_SITES) PLACE_INPUT_STAGE=2_7_ram_gates RELEASE_STAGE=$(LP_STAGE) RELEASE_DESIGN=$(FIX_DESIGN) \
    RELEASE_CONFIG=signoff/mcs_lp.toml NOTCH_DIR=$(LP_LAYOUT)/notch_route MODEL_CHECK_DIR=$(LP_LAYOUT)/model_check \
    LEAKAGE_DIR=$(LP_LAYOUT)/reports
# the gates go in after the spares, or after the pins in a layout without spares
RAM_GATES_INPUT_STAGE ?= 2_6_spares
$(eval $(call stage,2_7_ram_gates,ram_gates,$(BUILD_DIR)/$(RAM_GATES_INPUT_STAGE).odb))
lp-synth: $(FIX_SRC)/applied
	$(LP_MAKE) synth
lp-place: $(FIX_SRC)/applied
	$(LP_MAKE) place
lp-cts: $(FIX_SRC)/applied
	$(LP_MAKE) cts
lp-route: $(FIX_SRC)/applied
	$(LP_MAKE) route
lp-layout: $(FIX_SRC)/applied
	$(LP_MAKE) $(LP_LAYOUT)/$(LP_STAGE).odb $(LP_LAYOUT)/$(LP_STAGE).gds eco-reports

# cluster sites with the register floors, from the routed 1.1 layout; lp/spare_clusters.txt and
# lp/spare_reach.txt are committed from this rule, which must give the committed sites again
lp-spare-sites: $(BUILD_DIR)/8_eco1.odb flow/spare_sites.tcl flow/spare_settings.tcl flow/settings_lp.tcl $(FLOW_COMMON)
	mkdir -p build/lp_spare_sites
	GRADE_SETTINGS=flow/settings_lp.tcl INPUT_DB=$< OUTPUT_SITES=build/lp_spare_sites/clusters.txt \
	    OUTPUT_REACH=lp/spare_reach.txt TIMING_CORNERS=slow \
	    $(RUN_LAYOUT) -log build/lp_spare_sites/spare_sites.log flow/spare_sites.tcl > /dev/null
	diff build/lp_spare_sites/clusters.txt $(LP_SPARE_SITES)
.PHONY: lp-synth lp-place lp-cts lp-route lp-layout lp-spare-sites

# the workload's measuring phase, which both power configurations judge, and each RAM's accesses in it, from
# the locked bench on the ECO 2 copy and on the new copy; lp/power_window.txt is committed from the first
POWER_WINDOW_MODELS := models/fakeram7_256x32.sv models/fakeram7_256x34.sv \
    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POWER_WINDOW_CONFIGS := signoff/mcs_eco2_window.toml signoff/mcs_lp.toml signoff/mcs_compact.toml
lp-power-window: $(ECO2_SRC)/applied $(LP_SRC)/applied tests/power_window.sv scripts/power_window.py
	python3 scripts/power_window.py --design eco2/design.json --probe tests/power_window.sv \
	    $(foreach model,$(POWER_WINDOW_MODELS),--model $(model)) --work build/power_window/eco2 \
	    --output build/power_window/eco2.txt $(foreach config,$(POWER_WINDOW_CONFIGS),--config $(config))
	diff build/power_window/eco2.txt lp/power_window.txt
	python3 scripts/power_window.py --design lp/design.json --probe tests/power_window.sv \
	    $(foreach model,$(POWER_WINDOW_MODELS),--model $(model)) --work build/power_window/lp \
	    --output build/power_window/lp.txt $(foreach config,$(POWER_WINDOW_CONFIGS),--config $(config))
	diff build/power_window/eco2.txt build/power_window/lp.txt
.PHONY: lp-power-window

# copies of the mended RTL that break each RTL assertion once: a RAM gate held open, a landing register a cycle
# late, a classified register loaded in its lookup's cycle, a table read register in its access's and a table
# write with no write due; each run must fail at its assertion
LP_BAD_DIR := $(LP_DIR)/assertions_bad
define lp_bad_assertion
	rm -rf $(LP_BAD_DIR)/$(1)
	mkdir -p $(LP_BAD_DIR)/$(1)
	cp -r $(FIX_SRC)/rtl $(LP_BAD_DIR)/$(1)/
	patch -s -p1 -d $(LP_BAD_DIR)/$(1) < tests/cases/$(1).patch
	python3 scripts/four_state_check.py --design $(FIX_DESIGN) --config signoff/mcs_lp.toml --rtl $(LP_BAD_DIR)/$(1)/rtl \
	    --tests $(2) --work $(LP_BAD_DIR)/$(1)/run > $(LP_BAD_DIR)/$(1).txt; status=$$?; cat $(LP_BAD_DIR)/$(1).txt; \
	    [ $$status -eq 1 ] && grep -q '^four-state check FAILED: $(2): ERROR: .*$(3)' $(LP_BAD_DIR)/$(1).txt
endef
lp-assertions-bad: $(FIX_SRC)/applied
	$(call lp_bad_assertion,lp_ram_gate_held_open,workload,u_ram: macro clock rose in a cycle with ce 0)
	$(call lp_bad_assertion,lp_landing_late,workload,landing register loaded without a read of the RAM)
	$(call lp_bad_assertion,lp_classified_early,workload,classified register [0-7] loaded without its lookup)
	$(call lp_bad_assertion,lp_table_read_early,table,table read register loaded without a table read)
	$(call lp_bad_assertion,lp_write_not_due,table,u_table_write: table write without a write due in both copies)
.PHONY: lp-assertions-bad

# the three timing hazards of the RAM gates on the placed and the routed layout, each corner in a session of
# its own: each gate's enable at its own clock pin, the macro's inputs and its read data, setup and hold
LP_RAM_TIMING := $(LP_LAYOUT)/ram_timing
define lp_ram_timing
$(LP_RAM_TIMING)/$(1)_$(2).txt: $(LP_LAYOUT)/$(1).odb flow/ram_timing.tcl $(FLOW_COMMON) flow/settings_lp.tcl $(CONSTRAINTS) $(3)
	mkdir -p $(LP_RAM_TIMING)
	GRADE_SETTINGS=flow/settings_lp.tcl INPUT_DB=$(LP_LAYOUT)/$(1).odb SPEF_FILE=$(3) SDC_FILE=$(SDC_FILE) \
	    TIMING_CORNERS=$(2) OUTPUT_REPORT=$$@ $(RUN_LAYOUT) -log $(LP_RAM_TIMING)/$(1)_$(2).log flow/ram_timing.tcl > /dev/null
endef
$(foreach corner,$(REPAIR_CORNERS),$(eval $(call lp_ram_timing,3_2_detail,$(corner),))\
    $(eval $(call lp_ram_timing,$(LP_STAGE),$(corner),$(LP_LAYOUT)/$(LP_STAGE)_$(corner).spef)))
lp-ram-timing: $(foreach stage,3_2_detail $(LP_STAGE),$(foreach corner,$(REPAIR_CORNERS),$(LP_RAM_TIMING)/$(stage)_$(corner).txt))
	for file in $^; do echo "$$file"; cat $$file; done

# views and own checks as those of mcs_spare, the abstract against 1.1's and the leakage against release 1.3's
lp-views: $(FIX_SRC)/applied
	$(LP_MAKE) views $(LP_LAYOUT)/$(LP_STAGE).png
lp-own-checks: lp-layout-checks lp-abstract-compare lp-leakage-table lp-spare-report lp-ram-timing
lp-layout-checks: $(FIX_SRC)/applied
	$(LP_MAKE) $(LAYOUT_OWN_CHECKS)
lp-abstract-compare: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	python3 scripts/abstract_compare.py $(VIEWS_DIR)/$(DESIGN_TOP).lef $(LP_LAYOUT)/views/$(DESIGN_TOP).lef
lp-leakage-table: $(ECO_SRC)/applied $(ECO2_SRC)/applied $(FIX_SRC)/applied
	$(ECO2_MAKE) leakage
	$(LP_MAKE) leakage
	python3 scripts/leakage_table.py $(foreach corner,$(LEAKAGE_CORNERS),mcs_eco2/$(corner)=$(SPARE_DIR)/reports_eco2/leakage_$(corner).txt) \
	    $(foreach corner,$(LEAKAGE_CORNERS),mcs_lp/$(corner)=$(LP_LAYOUT)/reports/leakage_$(corner).txt)
lp-spare-report: $(FIX_SRC)/applied
	$(LP_MAKE) spare-report spare-report-bad SPARE_REPORT_FLAGS=--expect-unused
.PHONY: lp-ram-timing lp-views lp-own-checks lp-layout-checks lp-abstract-compare lp-leakage-table lp-spare-report

# each RAM's clock-pin power from sign-off's power by instance against 2.69 pJ for each access counted; the
# run of mcs_lp must have been made first. A copy with one gate's RAM at the ungated power must fail.
LP_POWER_DIR := $(LP_LAYOUT)/ram_power
LP_SIGNOFF_INSTANCES := build/signoff/mcs_lp/power/instances.tsv
lp-ram-power: lp/power_window.txt scripts/ram_clock_power.py
	mkdir -p $(LP_POWER_DIR)
	python3 scripts/ram_clock_power.py $(LP_SIGNOFF_INSTANCES) --window lp/power_window.txt --gated \
	    > $(LP_POWER_DIR)/table.txt; status=$$?; cat $(LP_POWER_DIR)/table.txt; exit $$status
lp-ram-power-bad: lp/power_window.txt scripts/ram_clock_power.py
	mkdir -p $(LP_POWER_DIR)
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 ~ /g_input\[5\]\.u_queue_manager\.u_ram\.u_macro$$/ { $$3 = 0.002157 } { print }' \
	    $(LP_SIGNOFF_INSTANCES) > $(LP_POWER_DIR)/held_open.tsv
	python3 scripts/ram_clock_power.py $(LP_POWER_DIR)/held_open.tsv --window lp/power_window.txt --gated \
	    > $(LP_POWER_DIR)/held_open.txt; status=$$?; cat $(LP_POWER_DIR)/held_open.txt; \
	    [ $$status -eq 1 ] && [ $$(grep -c '^ram clock power FAILED' $(LP_POWER_DIR)/held_open.txt) -eq 1 ] && \
	    grep -q '^ram clock power FAILED: g_input\[5\]\.u_queue_manager\.u_ram 2\.157 mW against' $(LP_POWER_DIR)/held_open.txt
.PHONY: lp-ram-power lp-ram-power-bad

# the spare report on the placed layout, for CI
lp-spare-report-placed: $(FIX_SRC)/applied
	$(LP_MAKE) spare-report spare-report-bad SPARE_REPORT_FLAGS=--expect-unused FINAL_STAGE=3_2_detail
.PHONY: lp-spare-report-placed

# a configuration whose window starts a cycle late must fail the window's check
lp-power-window-bad: $(ECO2_SRC)/applied tests/power_window.sv scripts/power_window.py
	mkdir -p build/power_window
	sed 's/^from_ns = 2268.75$$/from_ns = 2270.0/' signoff/mcs_lp.toml > build/power_window/late.toml
	python3 scripts/power_window.py --design eco2/design.json --probe tests/power_window.sv \
	    $(foreach model,$(POWER_WINDOW_MODELS),--model $(model)) --work build/power_window/late \
	    --output build/power_window/late.txt --config build/power_window/late.toml > build/power_window/late.log; \
	    status=$$?; tail -n 1 build/power_window/late.log; \
	    [ $$status -eq 1 ] && grep -q '^power window FAILED: build/power_window/late.toml judges 2270.0 to 3728.75 ns' \
	        build/power_window/late.log
.PHONY: lp-power-window-bad
