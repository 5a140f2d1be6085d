source flow/settings.tcl
source $::env(GRID_ACTIVITY_TCL)

# DESIGN AT ONE CORNER
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
lassign $::env(GRID_VIEWS) cell_view sram_view
read_liberty $library_dir/sg13g2_stdcell_$cell_view.lib
read_liberty $sram_library_dir/${sram_master}_$sram_view.lib
read_def $::env(GRID_LAYOUT)
set_thread_count $threads
read_sdc $::env(GRID_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GRID_SPEF)

# ACTIVITY OF THE WINDOW
read_window_activity $::env(GRID_VCD) $::env(GRID_SCOPE) $::env(GRID_BEGIN) $::env(GRID_END)
with_output_to_variable groups {report_power -digits 6 -format json}
puts "GRID power $groups"

# STATIC IR DROP
# Each rail is fed only at the chip grid's landing points, as the sign-off feeds it.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(GRID_SOURCES_$net) -voltage_file $::env(GRID_REPORT)_$net.csv
}
