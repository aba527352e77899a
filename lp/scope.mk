# release 1.4 may change the RTL alone: the patch stays inside rtl/ and adds or removes no file, the copy's model
# and bench are the ECO 2 copy's, and lp/design.json is eco2/design.json with the copy's root
LP_DESIGN ?= lp/design.json
LP_SCOPE = python3 scripts/patch_scope.py --base $(ECO2_SRC) --base-design eco2/design.json \
    --base-root $(ECO2_SRC) --root $(LP_SRC)

lp-scope: $(LP_SRC)/applied
	$(LP_SCOPE) --patch $(LP_PATCH) --copy $(LP_SRC) --design $(LP_DESIGN) > $(LP_DIR)/scope.txt; \
	    status=$$?; cat $(LP_DIR)/scope.txt; exit $$status

# bad copies made from the real one, each of which must fail on its own line with exactly the findings it causes
LP_SCOPE_BAD := $(LP_DIR)/scope_bad

# case NAME, PATCH, COPY, DESIGN, NUMBER OF FINDINGS, then the expected line in LP_SCOPE_EXPECT_NAME
define lp_scope_case
	$(LP_SCOPE) --patch $(2) --copy $(3) --design $(4) > $(LP_SCOPE_BAD)/$(1).txt; \
	    status=$$?; cat $(LP_SCOPE_BAD)/$(1).txt; \
	    [ $$status -eq 1 ] && grep -qxF '$(LP_SCOPE_EXPECT_$(1))' $(LP_SCOPE_BAD)/$(1).txt && \
	    [ $$(grep -c '^patch scope FAILED: ' $(LP_SCOPE_BAD)/$(1).txt) -eq $(5) ]
endef

# a copy of the real one in scope_bad/NAME/src with the case patch applied
define lp_scope_copy
	mkdir -p $(LP_SCOPE_BAD)/$(1)
	cp -r $(LP_SRC) $(LP_SCOPE_BAD)/$(1)/src
	patch -s -p1 -d $(LP_SCOPE_BAD)/$(1)/src < tests/cases/lp_scope_$(1).patch
endef

LP_SCOPE_EXPECT_model_edit = patch scope FAILED: $(LP_SCOPE_BAD)/model_edit/rtl.patch: model/mcs_model.sv is outside rtl/
LP_SCOPE_EXPECT_bench_edit = patch scope FAILED: tb/mcs_tb.sv differs between $(ECO2_SRC) and \
    $(LP_SCOPE_BAD)/bench_edit/src
LP_SCOPE_EXPECT_plusarg = patch scope FAILED: $(LP_SCOPE_BAD)/plusarg/design.json: bench.plusargs[12] is not in \
    the base ("+test=ram_gate")
LP_SCOPE_EXPECT_new_rtl = patch scope FAILED: $(LP_SCOPE_BAD)/new_rtl/rtl.patch: creates rtl/mcs_ram_clock_gate.sv

lp-scope-bad: $(LP_SRC)/applied
	rm -rf $(LP_SCOPE_BAD)
	mkdir -p $(LP_SCOPE_BAD)

	$(call lp_scope_copy,model_edit)
	cat $(LP_PATCH) tests/cases/lp_scope_model_edit.patch > $(LP_SCOPE_BAD)/model_edit/rtl.patch
	$(call lp_scope_case,model_edit,$(LP_SCOPE_BAD)/model_edit/rtl.patch,$(LP_SCOPE_BAD)/model_edit/src,$(LP_DESIGN),2)

	$(call lp_scope_copy,bench_edit)
	$(call lp_scope_case,bench_edit,$(LP_PATCH),$(LP_SCOPE_BAD)/bench_edit/src,$(LP_DESIGN),1)

	mkdir -p $(LP_SCOPE_BAD)/plusarg
	cp $(LP_DESIGN) $(LP_SCOPE_BAD)/plusarg/design.json
	patch -s -d $(LP_SCOPE_BAD)/plusarg design.json < tests/cases/lp_scope_plusarg.patch
	$(call lp_scope_case,plusarg,$(LP_PATCH),$(LP_SRC),$(LP_SCOPE_BAD)/plusarg/design.json,1)

	$(call lp_scope_copy,new_rtl)
	cat $(LP_PATCH) tests/cases/lp_scope_new_rtl.patch > $(LP_SCOPE_BAD)/new_rtl/rtl.patch
	$(call lp_scope_case,new_rtl,$(LP_SCOPE_BAD)/new_rtl/rtl.patch,$(LP_SCOPE_BAD)/new_rtl/src,$(LP_DESIGN),2)

.PHONY: lp-scope lp-scope-bad
