# ECO 2: patches applied to a copy of the ECO 1 sources, which is then synthesized as the reference netlist
# of the change
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := eco2/rtl.patch $(wildcard eco2/model.patch) $(wildcard eco2/tb.patch)

$(ECO2_SRC)/applied: $(ECO_SRC)/applied $(ECO2_PATCHES)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@
eco2-src: $(ECO2_SRC)/applied

ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
$(ECO2_DIR)/synth.v: $(ECO2_SRC)/applied $(CONSTRAINTS) flow/settings.tcl $(SYNTHESIS_SCRIPT)
	mkdir -p $(ECO2_DIR)/reports $(ECO2_DIR)/logs
	RTL_FILES='$(ECO2_RTL_FILES)' SYNTH_NETLIST=$@ REPORTS_DIR=$(ECO2_DIR)/reports \
	/usr/bin/time -f "%e s, %M kB" -o $(ECO2_DIR)/logs/1_synth.time \
	    $(RUN_SYNTHESIS) > $(ECO2_DIR)/logs/1_synth.log 2>&1
eco2-synth: $(ECO2_DIR)/synth.v
.PHONY: eco2-src eco2-synth
