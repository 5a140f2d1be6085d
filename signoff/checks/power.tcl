source flow/settings.tcl
source signoff/checks/parasitics.tcl
source $::env(CHECK_ACTIVITY_TCL)

# TYPICAL CORNER
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
# Two windows are read side by side.
set_thread_count 2
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set source [load_parasitics $::env(CHECK_SPEF) [file rootname $::env(CHECK_REPORT)].spef]
puts "POWER parasitics $source"

# ACTIVITY OF THE WINDOW
read_window_activity $::env(CHECK_VCD) $::env(CHECK_SCOPE) $::env(CHECK_BEGIN) $::env(CHECK_END)

# Pins with no activity from the dump would take a propagated guess, so they are counted.
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  if {[lindex [get_property $pin activity] 2] in {vcd clock}} {
    incr annotated
  }
}
puts "POWER pins $pins annotated $annotated"
report_power -digits 6 -format json > $::env(CHECK_REPORT)
