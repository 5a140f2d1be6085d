# CLOCK GATE REPORT
# For every clock gate of the final layout: its delay from CLK to GCLK at slow, the pins on GCLK,
# the levels of clock buffers and inverters between it and its registers (or the gates below it),
# its registers, and its place against them: the distance to their centre, to the box around them
# (0 inside it), to the nearest one, and the box's diagonal, all in um. Read on the final database
# with the finish stage's extraction, scaled for slow.
source flow/settings.tcl
read_kit_corners
set layout $::env(LAYOUT_DIR)
read_db $layout/final.odb
set ::clock_tree_built 1
read_timing
foreach scene {slow shift_slow} {
  read_spef -corner $scene $layout/final_slow.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc mid_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp {\(clk_dmap \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no rising arrival of clk_dmap at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Buffer levels under a clock net, and the places of the sinks below them that are no buffer.
proc subtree {net} {
  set depth 0
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_buffer] || [get_property [get_property $cell liberty_cell] is_inverter]} {
      lassign [subtree [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]] below found
      set depth [expr {max($depth, $below + 1)}]
      lappend sinks {*}$found
    } else {
      lappend sinks [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation]
    }
  }
  return [list $depth $sinks]
}

set report [open $::env(GATE_REPORT) w]
puts $report [join {gate delay_ns gclk_pins levels sinks to_centre_um to_box_um to_nearest_um box_diagonal_um} "\t"]
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set clk [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set gclk [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  set net [get_nets -of_objects $gclk]
  lassign [subtree $net] depth sinks
  if {[llength $sinks] == 0} {
    error "[get_full_name $cell] reaches no register"
  }
  lassign [[$block findInst [get_full_name $cell]] getLocation] gx gy
  set xs [lmap place $sinks {lindex $place 0}]
  set ys [lmap place $sinks {lindex $place 1}]
  set x0 [::tcl::mathfunc::min {*}$xs]
  set x1 [::tcl::mathfunc::max {*}$xs]
  set y0 [::tcl::mathfunc::min {*}$ys]
  set y1 [::tcl::mathfunc::max {*}$ys]
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set dx [expr {$gx < $x0 ? $x0 - $gx : ($gx > $x1 ? $gx - $x1 : 0)}]
  set dy [expr {$gy < $y0 ? $y0 - $gy : ($gy > $y1 ? $gy - $y1 : 0)}]
  set nearest [::tcl::mathfunc::min {*}[lmap x $xs y $ys {expr {hypot($gx - $x, $gy - $y)}}]]
  puts $report [join [list [get_full_name $cell] [format %.3f [expr {[mid_arrival $gclk] - [mid_arrival $clk]}]] \
    [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] $depth [llength $sinks] \
    [format %.1f [expr {hypot($gx - $cx, $gy - $cy) / $dbu}]] [format %.1f [expr {hypot($dx, $dy) / $dbu}]] \
    [format %.1f [expr {$nearest / $dbu}]] [format %.1f [expr {hypot($x1 - $x0, $y1 - $y0) / $dbu}]]] "\t"]
}
close $report
