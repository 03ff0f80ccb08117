# Configuration loader top, row outline, 1.5 GHz
include = ["signoff/cfg_top_rows.limits.toml", "signoff/cfg_top_rows_power.toml", "signoff/cfg_top_common.toml"]
design = "design.json"

[vars]
layouts = "build/rows"
spares = "doc/spares_cfg_top_rows.csv"
sources = "signoff/cfg_top_rows_power.toml"

[[mode]]
name = "func"
sdc = ["constraints/cfg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfg_top_shift.sdc"]

# The row tile, by its views and by its own sign-off run, whose power and verdict the top takes
[[macro]]
name = "cfg_tile"
lef = "build/rows/cfg_tile/abstract/cfg_tile.lef"
gds = "build/rows/cfg_tile/flow/final.gds"
lib = { slow = "build/rows/cfg_tile/abstract/cfg_tile_slow.lib", typical = "build/rows/cfg_tile/abstract/cfg_tile_typical.lib", fast = "build/rows/cfg_tile/abstract/cfg_tile_fast.lib" }
report = "build/signoff/cfg_tile_rows/report.json"
