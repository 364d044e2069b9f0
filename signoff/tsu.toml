# Kemnay-TSU revision A0, flat block

include = ["signoff/tsu.limits.toml", "signoff/tsu.body.toml"]
design = "design.json"

[files]
synth = "build/tsu/synth/tsu.v"
def = "build/tsu/final/tsu.def"
gds = "build/tsu/final/tsu.gds"

# modes, each with its constraints
[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]
