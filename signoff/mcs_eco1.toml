include = ["signoff/mcs.limits.toml", "signoff/mcs.bumps.toml", "signoff/mcs.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco1/synth.v"
def = "build/mcs/8_eco1.def"
gds = "build/mcs/8_eco1.gds"
