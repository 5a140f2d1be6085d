source flow/settings.tcl
set layout $::env(LAYOUT_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# One corner a session, so each timing model gets its own corner's clock to output.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$corner eq "slow"} {
  set libs $slow_libs
} else {
  set libs $fast_libs
}
foreach lib $libs {
  read_liberty $lib
}
set_thread_count $threads
read_db $layout/final.odb

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/viseu_dmap_$corner.spef
read_spef $handoff/viseu_dmap_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name viseu_dmap_$corner $handoff/viseu_dmap_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/viseu_dmap.lef
  write_verilog $handoff/viseu_dmap.v
  write_sdc $handoff/viseu_dmap.sdc
}
