include = ["signoff/mcs.limits.toml", "signoff/mcs.bumps.toml", "signoff/mcs.common.toml", "signoff/mcs.base.toml"]
design = "fixes/design.json"

[files]
synth = "build/mcs_lp/synth.v"
def = "build/mcs_lp/7_eco.def"
gds = "build/mcs_lp/7_eco.gds"

# power at sustained traffic: the bench's measuring phase of the workload run, whose times
# scripts/power_window.py reads from the locked bench
[power]
from_ns = 2268.75
to_ns = 3728.75

# drop-in for the released 1.1 layout at the next full-mask revision: the same outline, pins and supply mesh
# above M7
[frozen]
start = "build/mcs/8_eco1.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the layout with gated RAM clocks takes the 1.1 layout's place in the pipe, with the same abstract and bumps"

# 20% below release 1.3's power in the same window, 120.8 mW by sign-off on the routed 1.3 layout (run 020)
[[goal]]
figure = "power_mw"
max = 96.6

# the bench with the counter check bound into the control core, on the mended copy
[[extra_bench]]
top = "mcs_tb"
files = ["build/fixes/src/model/mcs_model.sv", "build/fixes/src/tb/mcs_bench_pkg.sv", "build/fixes/src/tb/mcs_tb.sv",
         "build/fixes/src/tb/mcs_counter_check.sv"]
plusargs = { bound_drops = "+test=drops", bound_reset_cfg = "+test=reset_cfg" }
