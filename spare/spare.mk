# spare cells of the layout named by BUILD_DIR and FINAL_STAGE, with counts by kind and region, used and left
# spares, reach, leakage, area and clock sinks. The report fails on any unused spare that is not as built. A base
# layout, where no spare may be used yet, is judged with SPARE_REPORT_FLAGS=--expect-unused.
SPARE_REPORT_DIR ?= $(BUILD_DIR)/spare_report
SPARE_REPORT_DEF = $(BUILD_DIR)/$(FINAL_STAGE).def
SPARE_REPORT_FLAGS ?=
SPARE_LEF_FILES = $(wildcard $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_*.lef asap7sc7p5t_28_*_1x_*.lef fakeram7_*.lef))
SPARE_REPORT = python3 scripts/spare_report.py --chains $(REPORTS_DIR)/scan_chains.txt \
    --liberty-dir $(PLATFORM_DIR)/lib/NLDM $(foreach file,$(SPARE_LEF_FILES),--lef $(file))

spare-report: $(BUILD_DIR)/$(FINAL_STAGE).odb
	mkdir -p $(SPARE_REPORT_DIR)
	$(SPARE_REPORT) $(SPARE_REPORT_FLAGS) $(SPARE_REPORT_DEF) --output $(SPARE_REPORT_DIR)/$(FINAL_STAGE).txt

# copies of the layout with one spare rewired, one cut in half and one with a garbled line, each of which must
# fail with its own reason and no other
SPARE_CASES_DIR = $(SPARE_REPORT_DIR)/cases
define spare_case
	python3 tests/spare_cases.py $(1) $(SPARE_REPORT_DEF) --output $(SPARE_CASES_DIR)/$(1).def \
	    --note $(SPARE_CASES_DIR)/$(1).note
	$(SPARE_REPORT) $(SPARE_CASES_DIR)/$(1).def > $(SPARE_CASES_DIR)/$(1).txt; echo $$? > $(SPARE_CASES_DIR)/$(1).status
	grep '^spare report FAILED' $(SPARE_CASES_DIR)/$(1).txt || true
endef
define spare_failed_alone
	[ $$(cat $(SPARE_CASES_DIR)/$(1).status) -eq 1 ] && [ $$(grep -c '^spare report FAILED' $(SPARE_CASES_DIR)/$(1).txt) -eq 1 ]
endef
spare-report-bad: $(BUILD_DIR)/$(FINAL_STAGE).odb
	rm -rf $(SPARE_CASES_DIR)
	mkdir -p $(SPARE_CASES_DIR)
	$(call spare_case,gate-off-tie)
	$(call spare_failed_alone,gate-off-tie)
	read cell net tie < $(SPARE_CASES_DIR)/gate-off-tie.note; \
	    grep -qxF "spare report FAILED: $$cell: input A is on $$net, not on the tie of its row ($$tie)" \
	        $(SPARE_CASES_DIR)/gate-off-tie.txt
	$(call spare_case,enable-off-scan)
	$(call spare_failed_alone,enable-off-scan)
	read cell net < $(SPARE_CASES_DIR)/enable-off-scan.note; \
	    grep -qxF "spare report FAILED: $$cell: SE is on $$net, not on scan_en" $(SPARE_CASES_DIR)/enable-off-scan.txt
	head -c $$(($$(stat -c %s $(SPARE_REPORT_DEF)) / 2)) $(SPARE_REPORT_DEF) > $(SPARE_CASES_DIR)/cut.def
	$(SPARE_REPORT) $(SPARE_CASES_DIR)/cut.def > $(SPARE_CASES_DIR)/cut.txt; echo $$? > $(SPARE_CASES_DIR)/cut.status
	grep '^spare report FAILED' $(SPARE_CASES_DIR)/cut.txt || true
	$(call spare_failed_alone,cut)
	grep -qE '^spare report FAILED: $(SPARE_CASES_DIR)/cut.def(:[0-9]+: the file ends inside this line; it is cut short|: ends inside [A-Z]+)$$' \
	    $(SPARE_CASES_DIR)/cut.txt
	sed '0,/^ *NEW /s/^\( *NEW .*\)$$/\1 junk/' $(SPARE_REPORT_DEF) > $(SPARE_CASES_DIR)/garbled.def
	$(SPARE_REPORT) $(SPARE_CASES_DIR)/garbled.def > $(SPARE_CASES_DIR)/garbled.txt; \
	    echo $$? > $(SPARE_CASES_DIR)/garbled.status
	grep '^spare report FAILED' $(SPARE_CASES_DIR)/garbled.txt || true
	$(call spare_failed_alone,garbled)
	grep -qE '^spare report FAILED: $(SPARE_CASES_DIR)/garbled.def:[0-9]+: (.* not understood: .* junk|via junk is in no LEF and not in VIAS)$$' \
	    $(SPARE_CASES_DIR)/garbled.txt
	rm -f $(SPARE_CASES_DIR)/*.def

# a spare inverter put to use as an ECO does, which is listed with the pin it drives while the report passes
spare-report-used: $(BUILD_DIR)/$(FINAL_STAGE).odb
	mkdir -p $(SPARE_CASES_DIR)
	$(call spare_case,inverter-used)
	[ $$(cat $(SPARE_CASES_DIR)/inverter-used.status) -eq 0 ]
	read cell load < $(SPARE_CASES_DIR)/inverter-used.note; \
	    grep -qxF "$$(printf '%-24s %-6s %s' $$cell inv $$load)" $(SPARE_CASES_DIR)/inverter-used.txt
	rm -f $(SPARE_CASES_DIR)/inverter-used.def

.PHONY: spare-report spare-report-bad spare-report-used

# layers an ECO remakes, from the flattened top of the base and the ECO layout compared layer by layer. A
# metal-only ECO must leave every layer below M1 as it was.
MASK_BASE_GDS ?= build/mcs_spare/7_eco.gds
MASK_ECO_GDS ?= build/mcs_spare/8_eco2.gds
MASK_LAYERS_FLAGS ?= --expect-base-equal
MASK_LAYERS_DIR ?= build/mask_layers
MASK_THREADS := 4
MASK_COMPARE = $(PYTHON_EXE) scripts/mask_layers.py --top $(DESIGN_TOP) --threads $(MASK_THREADS) \
    --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --technology $(PLATFORM_DIR)/KLayout/asap7.lyt

mask-layers:
	mkdir -p $(MASK_LAYERS_DIR)
	$(MASK_COMPARE) $(MASK_BASE_GDS) $(MASK_ECO_GDS) $(MASK_LAYERS_FLAGS) \
	    --output $(MASK_LAYERS_DIR)/$(basename $(notdir $(MASK_ECO_GDS))).txt

# small GDS pairs (equal, a metal or a gate shape moved, a cell added, cut files, a foreign layer, no top cell)
mask-layers-cases:
	$(PYTHON_EXE) tests/mask_layers_test.py --work $(MASK_LAYERS_DIR)/cases

# ECO 1 placed new cells on release 1.0, so its base layers differ and the metal-only rule must fail. The rule
# builds neither layout, so the release 1.0 GDS is made first with make build/mcs/7_eco.gds.
MASK_ECO1_BASE_GDS ?= build/mcs/7_eco.gds
MASK_ECO1_GDS ?= build/mcs/8_eco1.gds
mask-layers-eco1:
	mkdir -p $(MASK_LAYERS_DIR)
	$(MASK_COMPARE) $(MASK_ECO1_BASE_GDS) $(MASK_ECO1_GDS) --expect-base-equal > $(MASK_LAYERS_DIR)/eco1.txt; \
	    status=$$?; grep -E '^(mask compare FAILED|[0-9]+ of [0-9]+ layers differ)' $(MASK_LAYERS_DIR)/eco1.txt; \
	    [ $$status -eq 1 ] && grep -q '^mask compare FAILED: base layer 7/0 (Gate drawing) differs: ' $(MASK_LAYERS_DIR)/eco1.txt

.PHONY: mask-layers mask-layers-cases mask-layers-eco1
