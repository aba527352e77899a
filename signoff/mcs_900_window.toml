include = ["signoff/mcs_900.limits.toml", "signoff/mcs.bumps.toml", "signoff/mcs.common.toml"]
design = "grade900/design.json"

# the basis of the compact 900 MHz grade's power goal: signoff/mcs_900.toml with the workload's power judged
# in the bench's measuring phase, the 1.2 grade at 1.111 ns, whose times scripts/power_window.py reads from the layout's own
# bench at its own period; not a release configuration
[power]
from_ns = 2265.144
to_ns = 3563.96

[files]
synth = "build/mcs_900/synth.v"
def = "build/mcs_900/7_eco.def"
gds = "build/mcs_900/7_eco.gds"

# the grade's modes: its own functional constraints, the base grade's shift
[[mode]]
name = "func"
sdc = ["constraints/mcs_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_shift.sdc"]

# drop-in for the released 1.1 layout: the same outline, pins and supply mesh above M7
[frozen]
start = "build/mcs/8_eco1.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the 900 MHz grade takes the 800 MHz grade's place in the pipe, with the same abstract and bumps"

# the grade's bench with the counter check bound into the control core, as for release 1.1
[[extra_bench]]
top = "mcs_tb"
files = ["build/mcs_900/src/model/mcs_model.sv", "build/mcs_900/src/tb/mcs_bench_pkg.sv", "build/mcs_900/src/tb/mcs_tb.sv",
         "build/mcs_900/src/tb/mcs_counter_check.sv"]
plusargs = { bound_drops = "+test=drops", bound_reset_cfg = "+test=reset_cfg" }
