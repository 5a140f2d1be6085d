# CLOCKS
# Each speed grade's file sets clk_dmap_period and reads this one, so both grades share every
# budget and exception.
create_clock -name clk_dmap -period $clk_dmap_period [get_ports clk_dmap]
create_clock -name hclk -period 20.0 [get_ports hclk]

# MODE
# Functional operation holds scan shift off, so the scan muxes and the clock
# gates' test enables carry no timed path.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer is in use, not its scan bypass.
set_case_analysis 0 [get_ports scan_mode]

# PORT BUDGETS
set cell_budget 3.5
set decoder_budget 4.3
set ahb_budget 8.0
set scan_share 0.5

source [file join [file dirname [info script]] common.sdc]

# DATAPATH RESET
# dmap_rst_n is asserted at any time and released through the two-stage reset
# synchronizer, so it has no input delay. Its wire to the synchronizer is
# bounded under the 140 MHz period, for both grades, and its hold check cut.
set reset_stages [get_cells u_reset_sync.*_stage*]
set_max_delay 7.0 -ignore_clock_latency -from [get_ports dmap_rst_n] -to $reset_stages
set_false_path -hold -from [get_ports dmap_rst_n] -to $reset_stages
