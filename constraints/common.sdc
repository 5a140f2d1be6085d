# UNCERTAINTY
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The timing views for integration are written without the driving cell, since a model would
# otherwise count that buffer into every input arc and the chip counts its own.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set dmap_clock [at_mean_arrival clk_dmap]
set ahb_clock [at_mean_arrival hclk]

proc input_budget {clock budget ports} {
  set_input_delay {*}$clock -max $budget $ports
  set_input_delay {*}$clock -min 0.0 $ports
}

proc output_budget {clock budget ports} {
  set_output_delay {*}$clock -max $budget $ports
  set_output_delay {*}$clock -min 0.0 $ports
}

# CELL STREAM
input_budget $dmap_clock $cell_budget [get_ports {cell_valid cell_first cell_data[*]}]
output_budget $dmap_clock $cell_budget [get_ports cell_ready]

# PRIOR WRITE
input_budget $dmap_clock $decoder_budget [get_ports {prior_valid prior_last prior_addr[*] prior_data[*]}]
output_budget $dmap_clock $decoder_budget [get_ports prior_ready]

# EXTRINSIC LLRS
input_budget $dmap_clock $decoder_budget [get_ports llr_ready]
output_budget $dmap_clock $decoder_budget [get_ports {llr_valid llr_last llr_final llr_data[*]}]

# AHB
input_budget $ahb_clock $ahb_budget [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
output_budget $ahb_clock $ahb_budget [get_ports {hrdata[*] hreadyout hresp irq}]

# SCAN
set dmap_scan_budget [expr {$scan_share * [get_property [get_clocks clk_dmap] period]}]
set ahb_scan_budget [expr {$scan_share * [get_property [get_clocks hclk] period]}]
set dmap_chains {0 1 2 3 4 5 6}
input_budget $dmap_clock $dmap_scan_budget [get_ports [lmap chain $dmap_chains {string cat scan_in \[ $chain \]}]]
output_budget $dmap_clock $dmap_scan_budget [get_ports [lmap chain $dmap_chains {string cat scan_out \[ $chain \]}]]
input_budget $ahb_clock $ahb_scan_budget [get_ports {scan_in[7]}]
output_budget $ahb_clock $ahb_scan_budget [get_ports {scan_out[7]}]

# The scan controls reach registers of both clocks. Every delay on them is
# added, so that sourcing the file again after the clock tree ousts none.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$dmap_clock -add_delay -max $dmap_scan_budget $scan_controls
set_input_delay {*}$dmap_clock -add_delay -min 0.0 $scan_controls
set_input_delay {*}$ahb_clock -add_delay -max $ahb_scan_budget $scan_controls
set_input_delay {*}$ahb_clock -add_delay -min 0.0 $scan_controls

# CROSSINGS
# clk_dmap and hclk are unrelated. Each crossing is bounded from its launching
# register to its capturing one at 7 ns without clock latency, under the 140 MHz
# period, so that the handshake keeps its latency in both grades, and its hold
# check is cut. No other path between the two clocks is excepted.
proc bound_crossing {from to} {
  set_max_delay 7.0 -ignore_clock_latency -from [get_cells $from] -to [get_cells $to]
  set_false_path -hold -from [get_cells $from] -to [get_cells $to]
}

# Configuration handshake: the link flag, the request and the captured flag go
# to hclk synchronizers, the acknowledge, the pending flag and the link reply
# come back through clk_dmap synchronizers.
bound_crossing u_config_cdc.up* u_config_cdc.u_up_sync.first_stage*
bound_crossing u_config_cdc.u_up_sync.q* u_config_cdc.u_down_sync.first_stage*
bound_crossing u_config_cdc.request* u_config_cdc.u_request_sync.first_stage*
bound_crossing u_config_cdc.acknowledge* u_config_cdc.u_acknowledge_sync.first_stage*
bound_crossing u_config_cdc.pending* u_config_cdc.u_pending_sync.first_stage*
bound_crossing u_config_cdc.cfg_valid* u_config_cdc.u_valid_sync.first_stage*

# Configuration word: the hold register stands still from load to capture,
# which the synchronized acknowledge qualifies.
bound_crossing u_config_cdc.hold* u_config_cdc.cfg_word*
bound_crossing u_config_cdc.hold* {u_config_cdc.mbist_start* u_config_cdc.mbist_command*}

# Status handshake, the same scheme in the other direction.
bound_crossing u_status_cdc.up* u_status_cdc.u_up_sync.first_stage*
bound_crossing u_status_cdc.u_up_sync.q* u_status_cdc.u_down_sync.first_stage*
bound_crossing u_status_cdc.request* u_status_cdc.u_request_sync.first_stage*
bound_crossing u_status_cdc.acknowledge* u_status_cdc.u_acknowledge_sync.first_stage*

# Status word: held from the request until the synchronized request captures it.
bound_crossing u_status_cdc.hold* u_status_cdc.status_h*

# Self-test answer: a four-phase flag pair beside the configuration handshake.
bound_crossing u_config_cdc.answer* u_config_cdc.u_answer_sync.first_stage*
bound_crossing u_config_cdc.taken* u_config_cdc.u_taken_sync.first_stage*

# Self-test flags, and the verdict and result, which have no reset and stand
# still from the answer or DONE that the register side takes them on.
bound_crossing u_mbist.running* u_ahb_regs.u_running_sync.first_stage*
bound_crossing u_mbist.done* u_ahb_regs.u_done_sync.first_stage*
bound_crossing u_mbist.refused* {u_ahb_regs.refused_shown* u_ahb_regs.own_test*}
bound_crossing {u_mbist.mask* u_mbist.first_array* u_mbist.first_row*} \
  {u_ahb_regs.mask_h* u_ahb_regs.first_array_h* u_ahb_regs.first_row_h*}
