# Kemnay-TSU derivative tsu_l4: the B0 function at four lanes, a full-layer block in its own outline
# The RTL is the B0 RTL (make b0-rtl) built with TSU_LANES=4 (design_l4.json); the layout is the flow's
# (make l4-finish).

include = ["signoff/tsu_l4.limits.toml", "signoff/tsu.body.toml"]
name = "tsu_l4"
design = "design_l4.json"

[files]
synth = "build/tsu_l4/synth/tsu.v"
def = "build/tsu_l4/final/tsu.def"
gds = "build/tsu_l4/final/tsu.gds"

# modes, each with its constraints
[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]
