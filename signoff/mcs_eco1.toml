include = ["signoff/mcs.limits.toml", "signoff/mcs.bumps.toml", "signoff/mcs.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco1/synth.v"
def = "build/mcs/8_eco1.def"
gds = "build/mcs/8_eco1.gds"

# the bench with the counter check bound into the control core; the design's own bench may not reach inside
[[extra_bench]]
top = "mcs_tb"
files = ["build/eco1/src/model/mcs_model.sv", "build/eco1/src/tb/mcs_bench_pkg.sv", "build/eco1/src/tb/mcs_tb.sv",
         "build/eco1/src/tb/mcs_counter_check.sv"]
plusargs = { bound_drops = "+test=drops", bound_reset_cfg = "+test=reset_cfg" }
