include = ["signoff/mcs_compact_900.limits.toml", "signoff/mcs_compact.bumps.toml", "signoff/mcs.common.toml"]
design = "fixes/compact900.json"

[files]
synth = "build/mcs_compact_900/synth.v"
def = "build/mcs_compact_900/7_eco.def"
gds = "build/mcs_compact_900/7_eco.gds"

# the grade's modes: its own functional constraints, the base grade's shift
[[mode]]
name = "func"
sdc = ["constraints/mcs_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_shift.sdc"]

# power at sustained traffic: release 1.4's window at the grade's period, the bench's measuring phase of the
# workload run, the same 1,168 core_clk cycles, whose times scripts/power_window.py reads from the grade's bench
[power]
from_ns = 2265.144
to_ns = 3563.96

# release 1.5's 87.60 mW in its window (run 026) has 2.59 mW of leakage, and its dynamic 85.01 mW scaled by 9/8
# gives 98.23 mW with the leakage. The repairs of a faster layout are allowed what they cost the 1.2 grade:
# its standard cells took 12.216 mW in its window at 1.111 ns, 9/8 of release 1.1's 11.154 mW at 1.25 ns is
# 12.548 mW, so the allowance is -0.33 mW, and the floor of 1% above 98.23 mW stands (run 028)
[[goal]]
figure = "power_mw"
max = 99.2

# drop-in for the routed mcs_compact layout: the same outline, pins and supply mesh above M7
[frozen]
start = "build/mcs_compact/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the compact 900 MHz grade takes the compact layout's place in the pipe, with the same abstract and bumps"

# the grade's bench with the counter check bound into the control core, on the grade's copy of the mended sources
[[extra_bench]]
top = "mcs_tb"
files = ["build/fixes/compact900/src/model/mcs_model.sv", "build/fixes/compact900/src/tb/mcs_bench_pkg.sv",
         "build/fixes/compact900/src/tb/mcs_tb.sv", "build/fixes/compact900/src/tb/mcs_counter_check.sv"]
plusargs = { bound_drops = "+test=drops", bound_reset_cfg = "+test=reset_cfg" }
