source flow/settings.tcl
read_kit
read_db $::env(LAYOUT_DIR)/2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and meet the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHANNEL ENDS
# Every wire of an SRAM channel leaves it by the end that faces the middle column, on the horizontal
# layers, and a strap's via stack takes a track of each of them on every rail it meets. The straps
# therefore drop no via stacks in the last stretch of each channel, whose rails are fed by the
# straps further in. A stack is its vias and the small landing shapes between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set clearance [expr {round($channel_end_clearance * $dbu)}]
set halo [expr {round($sram_halo * $dbu)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
set channel_ends {}
foreach upper $srams {
  foreach lower $srams {
    if {[$upper xMin] != [$lower xMin] || [$upper yMin] - [$lower yMax] != round($sram_channel * $dbu)} {
      continue
    }
    if {[$upper xMax] < $core_middle} {
      set left [expr {[$upper xMax] - $clearance}]
      set right [expr {[$upper xMax] + $halo}]
    } else {
      set left [expr {[$upper xMin] - $halo}]
      set right [expr {[$upper xMin] + $clearance}]
    }
    lappend channel_ends [list $left [$lower yMax] $right [$upper yMin]]
  }
}
if {[llength $channel_ends] != 4} {
  error "found [llength $channel_ends] SRAM channels, expected 4"
}

set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {Metal1 TopMetal1}} {
        continue
      }
      set box [$sbox getBox]
      foreach end $channel_ends {
        lassign $end left bottom right top
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: $removed via stack shapes left out at the four channel ends"

check_supplies

write_db $::env(LAYOUT_DIR)/3_pdn.odb
write_def $::env(LAYOUT_DIR)/3_pdn.def
