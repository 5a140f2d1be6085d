source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
read_db $::env(LAYOUT_DIR)/final.odb
set_thread_count $threads

# The kit's extraction rules hold one nominal model, so every corner takes model 0 and the SPEF
# files of both corners are the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff/${top}_$corner.spef
