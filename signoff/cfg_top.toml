# Configuration loader top, 1.5 GHz grade
include = ["signoff/cfg_top.limits.toml", "signoff/cfg_top_power.toml", "signoff/cfg_top_common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/cfg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfg_top_shift.sdc"]
