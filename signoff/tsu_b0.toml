# Kemnay-TSU revision B0: a metal-only edit of the routed A0 layout
# The B0 RTL is the A0 RTL with eco/b0.patch applied (make b0-rtl). The layout is the A0 database rewired
# through placed spare cells on metal 2 and above (make b0-eco).

include = ["signoff/tsu.limits.toml", "signoff/tsu.body.toml"]
name = "tsu_b0"
design = "design_b0.json"

[files]
synth = "build/b0/synth/tsu.v"
def = "build/tsu/b0/tsu.def"
gds = "build/tsu/b0/tsu.gds"

# Everything but the wiring above M1 stays as in the routed and filled A0 layout
[frozen]
start = "build/tsu/final/tsu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_0_flop"]
reason = "B0 is a metal-only respin of A0. The spare scan flop spare_0_flop becomes the STATUS conflict flag. In A0 its clock pin is tied low like its other inputs; B0 joins it to the nearest ungated clock leaf (clknet_leaf_46_clk_core in the present layout), which adds one sink to the clock tree. No clock cell is added, removed, resized or moved"

# modes, each with its constraints
[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]
