source flow/settings.tcl
source signoff/checks/parasitics.tcl
source $::env(CHECK_ACTIVITY_TCL)

# CORNERS
# Pairs of a standard-cell view and an SRAM view, each corner named after its cell view.
set views $::env(CHECK_CORNERS)
define_corners {*}[dict keys $views]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set libraries {}
dict for {cell_view sram_view} $views {
  dict set libraries $cell_view [list $library_dir/sg13g2_stdcell_$cell_view.lib \
    $sram_library_dir/${sram_master}_$sram_view.lib]
  foreach library [dict get $libraries $cell_view] {
    read_liberty -corner $cell_view $library
  }
}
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
foreach clock [all_clocks] {
  puts "POWER clock [get_name $clock] period [get_property $clock period]"
}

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

# GROUPS AT EACH CORNER
set corners {}
dict for {corner files} $libraries {
  with_output_to_variable groups {report_power -corner $corner -digits 6 -format json}
  set files [join [lmap file $files {string cat \" $file \"}] ", "]
  lappend corners "\"$corner\": {\"libraries\": \[$files\], \"groups\": $groups}"
}
set report [open $::env(CHECK_REPORT) w]
puts $report "{[join $corners ",\n"]}"
close $report
