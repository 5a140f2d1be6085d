source flow/settings.tcl
read_kit_corners
set layout $::env(LAYOUT_DIR)
set reports $layout/reports
read_db $layout/6_eco.odb
set ::clock_tree_built 1
read_timing

# FILL
# Plain fill cells only, because the decap cells break rule M1.b.
filler_placement $fill_cells
check_placement -verbose
check_supplies

# NET NAMES
# A net that shares its name with a cell is renamed, because a Verilog reader refuses the pair.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from cells"

# ROUTING CHECKS
set antennas [check_antennas -report_file $reports/7_final_antenna.rpt]
set faults [check_wiring]
drt::check_drc -output_file $reports/7_final_drc.rpt
set violations [report_count $reports/7_final_drc.rpt {^violation type}]
puts "final: $violations rule violations, $antennas antenna violations, $faults wiring faults"
if {$violations > 0 || $antennas > 0 || $faults > 0} {
  error "the finished database has $violations rule violations, $antennas antenna violations and $faults wiring faults"
}

# FINAL VIEWS
write_db $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells $fill_cells $layout/final.v

# FINAL TIMING
extract_corners $layout/final.spef
report_stage 7_final
