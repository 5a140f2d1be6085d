include = [
  "signoff/viseu_dmap.limits.toml", "signoff/chip_grid.toml", "signoff/viseu_dmap_common.toml",
  "signoff/viseu_dmap_eco_frozen.toml",
]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/viseu_dmap.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "haddr[0]", "haddr[1]", "htrans[0]",
  "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]",
  "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]",
  "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]",
  "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]",
  "hwdata[31]",
]
reason = "the slave decodes haddr[11:2] and takes a transfer on htrans[1], and no register holds write data above bit 8"

# FROZEN
# The ECO starts from the frozen routed database, read from its DEF. The exceptions are in the
# generated include: the cells whose outputs the patched netlist no longer reads, and the new flops
# and the clock leaf buffers that feed them, because the tree's leaves near them were full at the
# fanout limit of 8.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the LLR width ECO removes the logic that its copied cones replace and adds 40 flops and their clock leaf buffers"

# ECO GOALS
# From the ECO stage's plan on the frozen database: the cones that differ, their repair buffers, and
# every start cell held in place. Net counts are the sign-off's, rerouted, added and removed together.
# Setup repair of the copied cones joined the plan after its first sign-off, and cells_added went from
# 4,600 to 4,900 with it.
[[goal]]
figure = "cells_added"
max = 4900

[[goal]]
figure = "cells_removed"
max = 3250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10400
