# CLOCKS
create_clock -name clk_dmap -period 40.0 [get_ports clk_dmap]
create_clock -name hclk -period 40.0 [get_ports hclk]

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is held
# open by its test enable.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizer is bypassed, so dmap_rst_n reaches the datapath
# registers directly from the tester.
set_case_analysis 1 [get_ports scan_mode]

# PORT BUDGETS
set cell_budget 20.0
set decoder_budget 20.0
set ahb_budget 20.0
set scan_share 0.5

source [file join [file dirname [info script]] common.sdc]

# DATAPATH RESET
set_input_delay {*}$dmap_clock -max 20.0 [get_ports dmap_rst_n]
set_input_delay {*}$dmap_clock -min 0.0 [get_ports dmap_rst_n]
