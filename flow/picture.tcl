source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(LAYOUT_PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set width $::env(LAYOUT_PICTURE_WIDTH)
set picture $::env(LAYOUT_PICTURE)

# LAYOUT
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width $width -area $area $picture

# PLACEMENT DENSITY
gui::set_heatmap Placement GridX 50
gui::set_heatmap Placement GridY 50
gui::set_heatmap Placement rebuild
gui::dump_heatmap Placement [file rootname $picture]_density.csv
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -width $width -area $area [file rootname $picture]_density.png
exit
