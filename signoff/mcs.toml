include = ["signoff/mcs.limits.toml", "signoff/mcs.bumps.toml", "signoff/mcs.common.toml", "signoff/mcs.base.toml"]
design = "design.json"

[files]
synth = "build/mcs/synth.v"
def = "build/mcs/7_eco.def"
gds = "build/mcs/7_eco.gds"

