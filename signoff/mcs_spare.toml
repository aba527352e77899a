include = ["signoff/mcs.limits.toml", "signoff/mcs.bumps.toml", "signoff/mcs.common.toml", "signoff/mcs.base.toml"]
design = "eco/design.json"

[files]
synth = "build/mcs_spare/synth.v"
def = "build/mcs_spare/7_eco.def"
gds = "build/mcs_spare/7_eco.gds"

# drop-in for the released 1.1 layout: the same outline, pins and supply mesh above M7
[frozen]
start = "build/mcs/8_eco1.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the base layers with spare cells take the 1.1 layout's place in the pipe, with the same abstract and bumps"

# the bench with the counter check bound into the control core, as for release 1.1
[[extra_bench]]
top = "mcs_tb"
files = ["build/eco1/src/model/mcs_model.sv", "build/eco1/src/tb/mcs_bench_pkg.sv", "build/eco1/src/tb/mcs_tb.sv",
         "build/eco1/src/tb/mcs_counter_check.sv"]
plusargs = { bound_drops = "+test=drops", bound_reset_cfg = "+test=reset_cfg" }
