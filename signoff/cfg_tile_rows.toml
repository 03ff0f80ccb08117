# Configuration loader tile, row outline, 1.5 GHz
include = ["signoff/cfg_tile_rows.limits.toml", "signoff/cfg_tile_common.toml"]
design = "designs/cfg_tile.json"

[vars]
layouts = "build/rows"
spares = "doc/spares_cfg_tile_rows.csv"

[[mode]]
name = "func"
sdc = ["constraints/cfg_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfg_tile_shift.sdc"]

# The tile's share of the power plan, at TT in the peak window: 27 mW at 1.5 GHz
[[goal]]
figure = "power_mw"
max = 27.0
