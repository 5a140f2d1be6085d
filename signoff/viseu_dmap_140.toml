include = ["signoff/viseu_dmap_140.limits.toml", "signoff/chip_grid.toml", "signoff/viseu_dmap_common.toml"]
design = "design_140.json"

# 140 MHZ GRADE
[[mode]]
name = "func"
sdc = ["constraints/func_140.sdc"]
