source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# One corner a session, because with both loaded the fast model takes the slow clock to output.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/final.odb
set_thread_count $threads
read_spef $handoff/${top}_$corner.spef

# CONSTRAINTS
# The port budgets count from the register nearest this corner's mean clock arrival, so each corner
# gets its own SDC. The chip counts its own drivers, and the driving cell is left out of both views.
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $handoff/${top}_${mode}_$corner.sdc

# TIMING MODEL
write_timing_model -library_name ${top}_${mode}_$corner $handoff/${top}_${mode}_$corner.lib
