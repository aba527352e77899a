include = ["signoff/mcs_compact.limits.toml", "signoff/mcs_compact.bumps.toml", "signoff/mcs.common.toml",
           "signoff/mcs.base.toml"]
design = "fixes/design.json"

[files]
synth = "build/mcs_compact/synth.v"
def = "build/mcs_compact/7_eco.def"
gds = "build/mcs_compact/7_eco.gds"

# power at sustained traffic: release 1.4's window, the bench's measuring phase of the workload run
[power]
from_ns = 2268.75
to_ns = 3728.75

# release 1.4's 87.34 mW in the same window (run 023) and 1% for the repairs of a new layout
[[goal]]
figure = "power_mw"
max = 88.2

# the bench with the counter check bound into the control core, on the mended copy
[[extra_bench]]
top = "mcs_tb"
files = ["build/fixes/src/model/mcs_model.sv", "build/fixes/src/tb/mcs_bench_pkg.sv", "build/fixes/src/tb/mcs_tb.sv",
         "build/fixes/src/tb/mcs_counter_check.sv"]
plusargs = { bound_drops = "+test=drops", bound_reset_cfg = "+test=reset_cfg" }
