include = ["signoff/cfg_top.limits.toml", "signoff/cfg_top_power.toml", "signoff/cfg_top_common.toml"]
design = "design.json"

[files]
synth = "build/cfg_top/synth/synth.v"
def = "build/cfg_top/flow/final.def"
gds = "build/cfg_top/flow/final.gds"

[[macro]]
name = "cfg_tile"
lef = "build/cfg_tile/abstract/cfg_tile.lef"
gds = "build/cfg_tile/flow/final.gds"
lib = { slow = "build/cfg_tile/abstract/cfg_tile_slow.lib", typical = "build/cfg_tile/abstract/cfg_tile_typical.lib", fast = "build/cfg_tile/abstract/cfg_tile_fast.lib" }

# The committed list of spare cells and revision ties is the one that make views writes from the routed top
[[rebuilt]]
committed = "doc/spares_cfg_top.csv"
built = "build/views/cfg_top/cfg_top_spares.csv"
