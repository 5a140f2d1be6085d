source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
read_db $::env(LAYOUT_DIR)/final.odb

write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
write_verilog -remove_cells $fill_cells $handoff/$top.v
