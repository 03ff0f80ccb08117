# Release 1.3's top with metal revision 0x02, made by a metal-only change on its routed database. The tiles are
# release 1.3's, and their views are those of the base build.
include = ["signoff/cfg_top.limits.toml", "signoff/cfg_top_power.toml", "signoff/cfg_top_common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/cfg_top/synth/synth.v"
def = "build/eco/cfg_top/flow/final.def"
gds = "build/eco/cfg_top/flow/final.gds"

[[macro]]
name = "cfg_tile"
lef = "build/cfg_tile/abstract/cfg_tile.lef"
gds = "build/cfg_tile/flow/final.gds"
lib = { slow = "build/cfg_tile/abstract/cfg_tile_slow.lib", typical = "build/cfg_tile/abstract/cfg_tile_typical.lib", fast = "build/cfg_tile/abstract/cfg_tile_fast.lib" }

# CHANGE
[frozen]
start = "build/cfg_top/flow/final.def"
keep = ["base_layers", "placement", "pins", "outline", "clock_tree"]
reason = "metal revision 0x02 is made on spare cells and metal alone, on release 1.3's base layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11

# The connections that the change made and cut, and the spare list with the cells that it used
[[rebuilt]]
committed = "eco/cfg_top_connections.csv"
built = "build/eco/cfg_top/flow/reports/connections.csv"

[[rebuilt]]
committed = "doc/spares_cfg_top_eco.csv"
built = "build/eco/views/cfg_top/cfg_top_spares.csv"
