include = ["signoff/viseu_dmap.limits.toml", "signoff/chip_grid.toml", "signoff/viseu_dmap_common.toml"]
design = "design.json"

# MODES
# The 115 MHz grade times the layout that was closed for 140 MHz.
[[mode]]
name = "func"
sdc = ["constraints/func_115.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
