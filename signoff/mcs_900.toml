include = ["signoff/mcs_900.limits.toml", "signoff/mcs.bumps.toml", "signoff/mcs.common.toml"]
design = "grade900/design.json"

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
