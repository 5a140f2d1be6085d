include = ["signoff/viseu_dmap_140.limits.toml", "signoff/chip_grid.toml", "signoff/viseu_dmap_common.toml"]
design = "design_140.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
