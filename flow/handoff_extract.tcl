source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# The DEF is read, not the database, because the database's technology holds the placement
# estimate's resistances (2 ohm a via cut against the kit's 20), and the extraction takes them.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(LAYOUT_DIR)/final.def
set_thread_count $threads

# The kit's extraction rules hold one nominal model, so every corner takes model 0 and the SPEF
# files of both corners are the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff/${top}_$corner.spef
