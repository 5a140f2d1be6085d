source flow/settings.tcl
set corner $::env(FILL_CORNER)

# ONE CORNER
set corner_libs [set ${corner}_libs]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [lindex $corner_libs 0]
read_liberty [lindex $corner_libs 1]
set_thread_count $threads
read_def $::env(FILL_LAYOUT)

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the SDC, since the port budgets' clock arrivals leave reduced net
# models behind that a later set_load would not reach.
read_spef $::env(FILL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(FILL_SPEF)

# WORST SLACK
set report [open $::env(FILL_REPORT) w]
puts $report [format "setup %.6f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $report [format "hold %.6f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $report
