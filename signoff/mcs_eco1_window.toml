include = ["signoff/mcs.limits.toml", "signoff/mcs.bumps.toml", "signoff/mcs.common.toml", "signoff/mcs.base.toml"]
design = "eco/design.json"

# the basis of the compact 900 MHz grade's power goal: signoff/mcs_eco1.toml with the workload's power judged
# in the bench's measuring phase, release 1.1 at 1.25 ns, whose times scripts/power_window.py reads from the layout's own
# bench at its own period; not a release configuration
[power]
from_ns = 2268.75
to_ns = 3728.75

[files]
synth = "build/eco1/synth.v"
def = "build/mcs/8_eco1.def"
gds = "build/mcs/8_eco1.gds"

# the routed 1.0 database is the start: ports, pins, outline, clock tree, placement and the M8/M9 supply mesh
# stay as they are
[frozen]
start = "build/mcs/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]

# bounds from the patch's gate list before the run: 88 gates in the changed cones, up to 12 repair buffers,
# nothing of 1.0 removed, resized or moved
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
# the bench with the counter check bound into the control core; the design's own bench may not reach inside
[[extra_bench]]
top = "mcs_tb"
files = ["build/eco1/src/model/mcs_model.sv", "build/eco1/src/tb/mcs_bench_pkg.sv", "build/eco1/src/tb/mcs_tb.sv",
         "build/eco1/src/tb/mcs_counter_check.sv"]
plusargs = { bound_drops = "+test=drops", bound_reset_cfg = "+test=reset_cfg" }
