source flow/settings.tcl
read_kit_corners
set layout $::env(LAYOUT_DIR)
set reports $layout/reports
read_db $layout/6_route.odb
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# The database is saved before extraction, which would drop the router's patches.
write_db $layout/6_eco.odb
write_def $layout/6_eco.def

# CLOCK TREE ON THE ROUTES
# The tree is evened out once more on the extracted routes, which reroutes the clock nets it changes.
repair_clock_tree -max_skew $clock_max_skew -extract_args [list -ext_model_file $rcx_rules] \
  -route_args [list -or_seed $route_seed]
write_db $layout/6_eco.odb
write_def $layout/6_eco.def

# EXTRACTED TIMING
extract_corners $layout/6_eco.spef
report_stage 6_eco_before

# ROUTED REPAIR
# Setup or hold that misses in either mode at either corner, or a broken slew, load or fanout limit, gets a
# round of repair on the routed database. Each round reroutes and extracts again.
set misses 0
foreach scene [sta::scenes] {
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0} {
      incr misses
    }
  }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $limits] ne ""} {
  incr misses
}
puts "eco: $misses kinds of miss"
if {$misses > 0} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rcx_rules] -route_args [list -or_seed $route_seed]
  write_db $layout/6_eco.odb
  write_def $layout/6_eco.def
  extract_corners $layout/6_eco.spef
  report_stage 6_eco
}
