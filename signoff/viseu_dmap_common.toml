# LAYOUT
# Both grades sign off the same netlist, layout and GDS.
[files]
synth = "build/synth/viseu_dmap.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "haddr[0]", "haddr[1]", "htrans[0]",
  "hwdata[16]", "hwdata[17]", "hwdata[18]",
  "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]",
  "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]",
  "hwdata[31]",
]
reason = "the slave decodes haddr[11:2] and takes a transfer on htrans[1], and no register reads write data above bit 15, the self-test key's top bit"

# POWER
# The sustained figure is the load window's, which the workload prints, not the average over reset,
# load and the idle tail.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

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
  "u_config_cdc.u_up_sync.q",
  "u_config_cdc.answer",
  "u_config_cdc.taken",
  "u_status_cdc.up",
  "u_status_cdc.request",
  "u_status_cdc.acknowledge",
  "u_status_cdc.u_up_sync.q",
  "u_mbist.running",
  "u_mbist.done",
]
reason = "handshake and link flags, each a level from one register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold", "u_status_cdc.hold"]
reason = "held words, stable from load to capture and captured on a synchronized handshake flag"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.refused"]
reason = "self-test verdict, written with the answer flag at the decision, without reset, and taken on the synchronized answer; no start crosses until that answer's handshake has ended"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mask", "u_mbist.first_array", "u_mbist.first_row"]
reason = "self-test result, without reset, which changes only while a test runs with DONE low and is taken once, when the synchronized DONE is high and RUNNING low"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp", "hrdata[24]", "hrdata[25]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "the slave has no wait states and answers OKAY, and these read-data bits are zero in every register, the ID included"
