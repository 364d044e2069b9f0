# Kemnay-TSU derivative tsu_l4p_lp_hs_ar: tsu_l4p_lp_hs in a 10% smaller outline, with the same function, clocks
# and port budgets. The RTL is tsu_l4p_lp_hs's files unchanged (design_l4p_lp_hs_ar.json); the layout is the flow's
# (make l4p-lp-hs-ar-finish).

include = ["signoff/tsu_l4p_lp_hs_ar.limits.toml", "signoff/tsu.body.toml"]
name = "tsu_l4p_lp_hs_ar"
design = "design_l4p_lp_hs_ar.json"

[files]
synth = "build/tsu_l4p_lp_hs_ar/synth/tsu.v"
def = "build/tsu_l4p_lp_hs_ar/final/tsu.def"
gds = "build/tsu_l4p_lp_hs_ar/final/tsu.gds"

# modes, each with its constraints
[[mode]]
name = "func"
sdc = ["constraints/tsu_hs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]
