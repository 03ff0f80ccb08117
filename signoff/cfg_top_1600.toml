# Configuration loader top, 1.6 GHz grade
include = ["signoff/cfg_top_1600.limits.toml", "signoff/cfg_top_power.toml", "signoff/cfg_top_common.toml"]
design = "designs/cfg_top_1600.json"

[vars]
layouts = "build"
spares = "doc/spares_cfg_top.csv"
sources = "signoff/cfg_top_power.toml"

[[mode]]
name = "func"
sdc = ["constraints/cfg_top_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfg_top_shift.sdc"]

# The tile, by its views, which hold delays and checks alone and serve both grades, and by its sign-off run at this
# grade, whose power and verdict the top takes
[[macro]]
name = "cfg_tile"
lef = "build/cfg_tile/abstract/cfg_tile.lef"
gds = "build/cfg_tile/flow/final.gds"
lib = { slow = "build/cfg_tile/abstract/cfg_tile_slow.lib", typical = "build/cfg_tile/abstract/cfg_tile_typical.lib", fast = "build/cfg_tile/abstract/cfg_tile_fast.lib" }
report = "build/signoff/cfg_tile_1600/report.json"
