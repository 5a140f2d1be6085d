include = ["signoff/viseu_dmap.limits.toml", "signoff/chip_grid.toml", "signoff/viseu_dmap_common.toml"]
design = "design.json"

# 115 MHZ GRADE
# The layout closed for 140 MHz, timed with the 115 MHz period.
[[mode]]
name = "func"
sdc = ["constraints/func_115.sdc"]
