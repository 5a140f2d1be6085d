# LAYOUT HOOKS
# The place-and-route tool's own commands and options, which the scripts in flow/ reach only through
# these procedures. flow/settings.tcl sources this file from LAYOUT_HOOKS, which tools.mk sets on
# the tool's command line. A tool that takes OpenROAD's commands alone needs its own copy of this
# file, in which each procedure does what its comment asks.

# Options of clock_tree_synthesis beyond OpenROAD's: the tree's own skew bound, with the gates'
# insertion counted as skew, since the builder otherwise spends skew on timing.
proc clock_tree_extra_options {max_skew} {
  return [list -max_skew $max_skew -latency_as_skew]
}

# Evens out the built clock trees on the parasitics that are loaded (the global routes), within
# max_skew.
proc even_out_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# Evens out the clock trees on the detailed routes within max_skew, rerouting the clock nets that it
# changes with the router's seed and extracting them with the rules file.
proc even_out_routed_clock_tree {max_skew rules seed} {
  repair_clock_tree -max_skew $max_skew -extract_args [list -ext_model_file $rules] \
    -route_args [list -or_seed $seed]
}

# Repairs setup and hold with the margins, and slew, load and fanout, on the routed database; each
# round reroutes with the router's seed and extracts with the rules file.
proc repair_routed {setup_margin hold_margin rules seed} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -or_seed $seed]
}
