# Kemnay-TSU derivative tsu_l4p: tsu_l4 with fills ahead of the walker, a full-layer block in its own outline
# The RTL is the B0 RTL (make b0-rtl) at TSU_LANES=4 with the front end of rtl/l4p/ (design_l4p.json); the layout
# is the flow's (make l4p-finish).

include = ["signoff/tsu_l4p.limits.toml", "signoff/tsu.body.toml"]
name = "tsu_l4p"
design = "design_l4p.json"

[files]
synth = "build/tsu_l4p/synth/tsu.v"
def = "build/tsu_l4p/final/tsu.def"
gds = "build/tsu_l4p/final/tsu.gds"

# modes, each with its constraints
[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]
