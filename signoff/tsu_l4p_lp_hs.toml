# Kemnay-TSU speed grade tsu_l4p_lp_hs: tsu_l4p_lp at 1.30 GHz, with the same function, outline and pins
# The RTL is tsu_l4p_lp's with the units of rtl/l4p_lp_hs/ (design_l4p_lp_hs.json); the layout is the flow's
# (make l4p-lp-hs-finish).

include = ["signoff/tsu_l4p_lp_hs.limits.toml", "signoff/tsu.body.toml"]
name = "tsu_l4p_lp_hs"
design = "design_l4p_lp_hs.json"

[files]
synth = "build/tsu_l4p_lp_hs/synth/tsu.v"
def = "build/tsu_l4p_lp_hs/final/tsu.def"
gds = "build/tsu_l4p_lp_hs/final/tsu.gds"

# modes, each with its constraints
[[mode]]
name = "func"
sdc = ["constraints/tsu_hs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]
