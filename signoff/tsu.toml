# Kemnay-TSU revision A0, flat block

include = ["signoff/tsu.limits.toml", "signoff/tsu.body.toml"]
design = "design.json"

[files]
synth = "build/tsu/synth/tsu.v"
def = "build/tsu/final/tsu.def"
gds = "build/tsu/final/tsu.gds"
