include = ["signoff/viseu_dmap.limits.toml", "signoff/chip_grid.toml", "signoff/viseu_dmap_common.toml"]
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
