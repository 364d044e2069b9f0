# Kemnay-TSU derivative tsu_l4p_lp: tsu_l4p at lower power, with the same function, outline and pins
# The RTL is tsu_l4p's with the gated SRAM wrapper and the units of rtl/l4p_lp/ (design_l4p_lp.json); the layout
# is the flow's (make l4p-lp-finish).

include = ["signoff/tsu_l4p_lp.limits.toml", "signoff/tsu.body.toml"]
name = "tsu_l4p_lp"
design = "design_l4p_lp.json"

[files]
synth = "build/tsu_l4p_lp/synth/tsu.v"
def = "build/tsu_l4p_lp/final/tsu.def"
gds = "build/tsu_l4p_lp/final/tsu.gds"

# modes, each with its constraints
[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]
