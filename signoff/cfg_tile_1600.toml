# Configuration loader tile, 1.6 GHz grade
include = ["signoff/cfg_tile_1600.limits.toml", "signoff/cfg_tile_common.toml"]
design = "designs/cfg_tile_1600.json"

[vars]
layouts = "build"
spares = "doc/spares_cfg_tile.csv"

[[mode]]
name = "func"
sdc = ["constraints/cfg_tile_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfg_tile_shift.sdc"]

# The tile's share of the power plan, at TT in the peak window: 28.8 mW at 1.6 GHz, the same energy per cycle as 27 mW at 1.5 GHz
[[goal]]
figure = "power_mw"
max = 28.8
