include = ["signoff/mcs_4k.limits.toml", "signoff/mcs.bumps.toml", "signoff/mcs.common.toml"]
design = "table4k/design.json"

[files]
synth = "build/mcs_4k/synth.v"
def = "build/mcs_4k/7_eco.def"
gds = "build/mcs_4k/7_eco.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

# the locked constraints, with the RAM derates for the table macro, which they do not name
[[mode]]
name = "func"
sdc = ["constraints/mcs_func.sdc", "constraints/mcs_4k_tables.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_shift.sdc", "constraints/mcs_4k_tables.sdc"]

# reset budgets of the base grade
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]

# power at sustained traffic: the measuring phase of the workload run of the derivative's bench, whose times
# scripts/power_window.py reads from that bench
[power]
from_ns = 2508.75
to_ns = 3968.75

# drop-in for the 800 MHz grade: the outline and the supply mesh above M7 of the routed release 1.4 layout
[frozen]
start = "build/mcs_lp/7_eco.def"
keep = ["outline"]
layers = ["M8", "V8", "M9"]
reason = "the derivative takes the 800 MHz grade's place in the pipe, on its outline, mesh and bumps; the arr_ pins are wider, and every other pin is held by the abstract compare"

# the bench with the counter check bound into the control core, on the derivative's copy
[[extra_bench]]
top = "mcs_tb"
files = ["build/table4k/src/model/mcs_model.sv", "build/table4k/src/tb/mcs_bench_pkg.sv",
         "build/table4k/src/tb/mcs_tb.sv", "build/table4k/src/tb/mcs_counter_check.sv"]
plusargs = { bound_drops = "+test=drops", bound_reset_cfg = "+test=reset_cfg" }
