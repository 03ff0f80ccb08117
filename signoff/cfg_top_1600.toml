# Configuration loader top, 1.6 GHz grade
include = ["signoff/cfg_top_1600.limits.toml", "signoff/cfg_top_power.toml", "signoff/cfg_top_common.toml"]
design = "designs/cfg_top_1600.json"

[[mode]]
name = "func"
sdc = ["constraints/cfg_top_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfg_top_shift.sdc"]
