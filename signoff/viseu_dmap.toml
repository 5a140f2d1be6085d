include = "signoff/viseu_dmap.limits.toml"
design = "design.json"

[files]
synth = "build/synth/viseu_dmap.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["dmap_rst_n"]
modes = ["func"]
reason = "asserted at any time and released through the two-stage reset synchronizer on clk_dmap"

[[crossing]]
scheme = "other"
from = ["dmap_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, and the tester drives the reset as an input timed to clk_dmap"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_config_cdc.up",
  "u_config_cdc.request",
  "u_config_cdc.cfg_valid",
  "u_config_cdc.acknowledge",
  "u_config_cdc.pending",
  "u_config_cdc.up_h",
  "u_status_cdc.up",
  "u_status_cdc.request",
  "u_status_cdc.acknowledge",
  "u_status_cdc.dmap_up_h",
]
reason = "handshake and link flags, each a level from one register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold", "u_status_cdc.hold"]
reason = "held words, stable from load to capture and captured on a synchronized handshake flag"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
