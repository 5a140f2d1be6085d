source flow/settings.tcl
read_kit_corners
set layout $::env(LAYOUT_DIR)
set reports $layout/reports
read_db $layout/5_cts.odb
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A trial (LAYOUT_ROUTE_STEP=global) ends after the first global route, with its timing.
if {[info exists ::env(LAYOUT_ROUTE_STEP)] && $::env(LAYOUT_ROUTE_STEP) eq "global"} {
  global_route -allow_congestion -verbose -congestion_report_file $reports/6_global_congestion.rpt
  estimate_parasitics -global_routing
  report_stage 6_global
  exit
}
# The router writes a congestion report only when it has a gcell edge to list, so a report
# left by an earlier run is deleted first.
file delete $reports/6_route_congestion.rpt
global_route -verbose -congestion_report_file $reports/6_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_global

# REPAIR ON GLOBAL ROUTES
# The tree was balanced on placement estimates, and the gated branches in the SRAM channels come out
# late on their routes, so it is evened out again on the routes before the data paths are repaired.
global_route -start_incremental
even_out_clock_tree $clock_max_skew
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $reports/6_route_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/6_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_repaired

# OVERFLOW
# The router goes on past edges at their capacity, so they are counted from the congestion report,
# which lists each one. With no such edge the router writes no report.
if {[file exists $reports/6_route_congestion.rpt]} {
  set overflow [report_count $reports/6_route_congestion.rpt {^violation type}]
} else {
  set overflow 0
  puts "route: the router wrote no congestion report, so it listed no gcell edge"
}
puts "route: $overflow gcell edges over capacity after repair"
if {$overflow > $route_overflow_allowed} {
  error "global route leaves $overflow gcell edges over capacity, see $reports/6_route_congestion.rpt"
}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/6_route_drc.rpt -or_seed $route_seed -verbose 1
set violations [report_count $reports/6_route_drc.rpt {^violation type}]
set antennas [check_antennas -report_file $reports/6_route_antenna.rpt]
puts "route: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "detailed route leaves $violations violations and $antennas antenna violations"
}
check_supplies

write_db $layout/6_route.odb
write_def $layout/6_route.def
