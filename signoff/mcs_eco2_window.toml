include = ["signoff/mcs.limits.toml", "signoff/mcs.bumps.toml", "signoff/mcs.common.toml", "signoff/mcs.base.toml"]
design = "eco2/design.json"

# the baseline of release 1.4's power goal: signoff/mcs_eco2.toml with the workload's power judged in the bench's
# measuring phase (sustained traffic), whose times scripts/power_window.py reads from the locked bench; not a
# release configuration
[power]
from_ns = 2268.75
to_ns = 3728.75

[files]
synth = "build/eco2/synth.v"
def = "build/mcs_spare/8_eco2.def"
gds = "build/mcs_spare/8_eco2.gds"

# a metal-only change on the routed base layers: cells, fill, clock tree, outline, pins and the supply mesh
# above M7 stay as they are
[frozen]
start = "build/mcs_spare/7_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 2 rewires spare cells of the base layers and remakes only routing and via masks up to V6"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the bench with the counter check bound into the control core, on the ECO 2 copy
[[extra_bench]]
top = "mcs_tb"
files = ["build/eco2/src/model/mcs_model.sv", "build/eco2/src/tb/mcs_bench_pkg.sv", "build/eco2/src/tb/mcs_tb.sv",
         "build/eco2/src/tb/mcs_counter_check.sv"]
plusargs = { bound_drops = "+test=drops", bound_reset_cfg = "+test=reset_cfg" }
