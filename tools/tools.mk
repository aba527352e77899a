SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

# synthesis runs its own Tcl script; settings reach it through the environment
SYNTHESIS_SCRIPT = tools/synth.tcl
RUN_SYNTHESIS = $(SYNTHESIS) $(SYNTHESIS_SCRIPT)

# layout runs the OpenROAD scripts of flow/, with the tool's own commands and options behind the procs of
# layout.tcl
RUN_LAYOUT = $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit
LAYOUT_PROCS = tools/layout.tcl
export LAYOUT_PROCS

# in CI a name in the constraints that matches nothing stops the run. A layout that loads RAM views by Liberty
# alone, only so that the locked constraints' names match (CHECK_LIBERTY_ONLY), lets the tool's error on that
# many cells without a LEF master pass: they are barred from use and have no instance
CHECK_LIBERTY_ONLY ?=
CHECK_LAYOUT = $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit --no-guess \
    $(if $(CHECK_LIBERTY_ONLY),--allow 'ORD-2056:The following $(words $(CHECK_LIBERTY_ONLY)) liberty cell(s) do not have LEF masters')
CHECK_SCRIPT = tools/check.tcl

# read-back of the views' SDC under the same stops, ended on the clocks alone
SDC_READBACK_SCRIPT = tools/sdc_readback.tcl

VERSION_COMMANDS = $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE)

# scan shift check: the simulator compiles the stitched netlist with the cell models
SCAN_SHIFT_SIMULATE = $(SIMULATOR) sim -nospecify --top {top} -f {files}
export SCAN_SHIFT_SIMULATE

# four-state check: the same simulator in its four-state mode
FOUR_STATE_SIMULATE = $(SIMULATOR) sim -nospecify --threads 4 --top {top} -f {files}
export FOUR_STATE_SIMULATE

# power window: the simulator runs the workload with the window probe bound in
POWER_WINDOW_SIMULATE = $(SIMULATOR) sim -nospecify --threads 4 --timescale 1ns/1ps --top {top} -f {files}
export POWER_WINDOW_SIMULATE
