source flow/settings.tcl

set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $layout
} else {
  read_db $layout
}
write_verilog $::env(CHECK_NETLIST)
