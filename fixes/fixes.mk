# the 1.4 function with two faults mended: EMPTY counts a cell in its lookup, and the base table writes both
# copies in one common cycle. mcs_lp, mcs_compact and mcs_compact_900 are laid out from this copy, and the
# derivative takes the first mend. The RTL and the model and bench are copied apart, so that a bench change
# leaves the RTL's files and the layouts built from them as they are.
FIX_DIR := build/fixes
FIX_SRC := $(FIX_DIR)/src
FIX_DESIGN := fixes/design.json
FIX_RTL_PATCHES := fixes/empty_rtl.patch fixes/table_rtl.patch
FIX_BENCH_PATCHES := $(wildcard fixes/model.patch fixes/tb.patch)

$(FIX_SRC)/rtl_applied: $(LP_SRC)/applied $(FIX_RTL_PATCHES)
	rm -rf $(FIX_SRC)/rtl $@
	mkdir -p $(FIX_SRC)
	cp -r $(LP_SRC)/rtl $(FIX_SRC)/
	for patch in $(FIX_RTL_PATCHES); do patch -s -p1 -d $(FIX_SRC) < $$patch || exit 1; done
	touch $@
$(FIX_SRC)/bench_applied: $(LP_SRC)/applied $(FIX_BENCH_PATCHES)
	rm -rf $(FIX_SRC)/model $(FIX_SRC)/tb $@
	mkdir -p $(FIX_SRC)
	cp -r $(LP_SRC)/model $(LP_SRC)/tb $(FIX_SRC)/
	for patch in $(FIX_BENCH_PATCHES); do patch -s -p1 -d $(FIX_SRC) < $$patch || exit 1; done
	touch $@
$(FIX_SRC)/applied: $(FIX_SRC)/rtl_applied $(FIX_SRC)/bench_applied
	touch $@
fixes-src: $(FIX_SRC)/applied
.PHONY: fixes-src

FIX_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FIX_DESIGN))

include fixes/bench.mk
