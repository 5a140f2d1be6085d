source flow/settings.tcl
read_kit
read_verilog $::env(LAYOUT_NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Once the outline is frozen, the core is sized from the frozen cell area.
if {$frozen_cell_area ne ""} {
  set cell_area $frozen_cell_area
}

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {ceil(sqrt($core_area * $core_aspect) / $track_pitch_x) * $track_pitch_x}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# SRAM STACKS
set stacks(west) {}
set stacks(east) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {[string match $cell_banks $name]} {
    set side west
  } elseif {[string match $prior_banks $name]} {
    set side east
  } else {
    error "SRAM $name is neither a cell bank nor a prior bank"
  }
  if {![regexp {store[^0-9]*([0-9]+)} $name -> bank]} {
    error "SRAM $name has no bank index"
  }
  lappend stacks($side) [list $bank $inst]
}
foreach side {west east} {
  set stacks($side) [lsort -integer -index 0 $stacks($side)]
  if {[lmap entry $stacks($side) {lindex $entry 0}] ne {0 1 2 3}} {
    error "the $side stack needs banks 0 to 3, found [lmap entry $stacks($side) {lindex $entry 0}]"
  }
}

# The pairs face each other across their channel, so the orientation follows the pin edge in the LEF.
set sram [[lindex $stacks(west) 0 1] getMaster]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set pin_low 0
set pin_high 0
foreach mterm [$sram getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box yMax] <= [$sram getHeight] / 4} {
    incr pin_low
  } elseif {[$box yMin] >= 3 * [$sram getHeight] / 4} {
    incr pin_high
  } else {
    error "SRAM pin [$mterm getName] is on neither long edge"
  }
}
if {$pin_low > 0 && $pin_high == 0} {
  set facing_down R0
  set facing_up MX
} elseif {$pin_high > 0 && $pin_low == 0} {
  set facing_down MX
  set facing_up R0
} else {
  error "SRAM pins lie on both long edges"
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set bank_y(0) [expr {$core_top - $sram_height}]
set bank_y(1) [expr {$bank_y(0) - $sram_channel - $sram_height}]
set bank_y(2) [expr {$bank_y(1) - $sram_gap - $sram_height}]
set bank_y(3) [expr {$bank_y(2) - $sram_channel - $sram_height}]
set bank_orient(0) $facing_down
set bank_orient(1) $facing_up
set bank_orient(2) $facing_down
set bank_orient(3) $facing_up
set stack_x(west) $core_left
set stack_x(east) [expr {$core_right - $sram_width}]

foreach side {west east} {
  foreach entry $stacks($side) {
    lassign $entry bank inst
    $inst setOrient $bank_orient($bank)
    $inst setLocation [to_dbu $stack_x($side)] [to_dbu $bank_y($bank)]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s bank %d %s at (%.2f, %.2f)" $side $bank $bank_orient($bank) \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
}

# KEEP-OUTS
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Cells in the gap between the pairs would sit far from both channels, so it takes none.
foreach side {west east} {
  set x0 $stack_x($side)
  set x1 [expr {$x0 + $sram_width}]
  create_blockage -region [list $x0 [expr {$bank_y(2) + $sram_height}] $x1 $bank_y(1)]
}

# The channels' wires leave at the open end and turn along the stack's inner edge, where the SRAMs
# leave few vertical tracks. Cells packed up to that edge left gcell edges over capacity at the
# mouths of the prior banks' lower channel, and the edges over capacity that remained stood at the
# mouth's corners, where the wires turn. The placer therefore keeps the density down in a strip
# along each stack's inner edge, leaves that strip empty in front of each mouth, and puts no cells
# of its own into each channel's last stretch, where the fixed channel registers stay.
foreach side {west east} {
  if {$side eq "west"} {
    set edge [expr {$stack_x(west) + $sram_width}]
    set outside [list $edge [expr {$edge + $sram_mouth_depth}]]
    set inside [list [expr {$edge - $sram_channel_keepout}] $edge]
  } else {
    set edge $stack_x(east)
    set outside [list [expr {$edge - $sram_mouth_depth}] $edge]
    set inside [list $edge [expr {$edge + $sram_channel_keepout}]]
  }
  create_blockage -region [list [lindex $outside 0] $bank_y(3) [lindex $outside 1] [expr {$bank_y(0) + $sram_height}]] \
    -max_density $sram_mouth_density
  foreach lower {3 1} {
    set y0 [expr {$bank_y($lower) + $sram_height}]
    set y1 $bank_y([expr {$lower - 1}])
    create_blockage -region [list [lindex $inside 0] $y0 [lindex $inside 1] $y1] -soft
    create_blockage -region [list [lindex $outside 0] [expr {$y0 - $sram_mouth_overhang}] [lindex $outside 1] \
      [expr {$y1 + $sram_mouth_overhang}]]
  }
}

# CHANNEL REGISTERS
# A_DOUT has only what is left of the cycle after the read, so its capture register, and the
# registers that drive A_DIN and A_ADDR, are fixed in the rows next to their pins. They are
# packed at the width of their scan twins, which replace them later at the same places.
proc feeds {inst target depth} {
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {$net eq $target} {
      return 1
    }
    if {$depth > 1} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [feeds [$load getInst] $target [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set db [ord::get_db]
array set scan_twin $scan_map
set site_width [to_dbu $track_pitch_x]
set reach [to_dbu $channel_register_reach]
set fixed 0
set missed {}
foreach side {west east} {
  foreach entry $stacks($side) {
    lassign $entry bank sram
    set box [$sram getBBox]
    if {$bank_orient($bank) eq $facing_down} {
      set edge [$box yMin]
      set inner [expr {$edge - [to_dbu [expr {$sram_channel / 2}]]}]
    } else {
      set edge [$box yMax]
      set inner [expr {$edge + [to_dbu [expr {$sram_channel / 2}]]}]
    }

    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set low [expr {min($edge, $inner)}]
      set high [expr {max($edge, $inner)}]
      if {[$row_box yMin] >= $low && [$row_box yMax] <= $high && \
          [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} {
        lappend rows [list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $edge)}] $row]
      }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
    foreach row $rows {
      set next_free($row) [expr {max([[$row getBBox] xMin], [$box xMin])}]
    }

    set registers {}
    foreach iterm [$sram getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^A_(DOUT|DIN|ADDR)\[} $pin -> kind]} {
        continue
      }
      # A register with an enable may also feed its own hold mux, which goes along.
      set register_pin [expr {$kind eq "DOUT" ? "D" : "Q"}]
      set register NULL
      set others {}
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$other eq $iterm} {
          continue
        } elseif {$register eq "NULL" && [[$other getMTerm] getName] eq $register_pin && \
                  [info exists scan_twin([[$inst getMaster] getName])]} {
          set register $inst
        } else {
          lappend others $inst
        }
      }
      foreach inst $others {
        if {$register ne "NULL" && ![feeds $inst [[$register findITerm D] getNet] 2]} {
          set register NULL
        }
      }
      if {$register eq "NULL"} {
        lappend missed "[$sram getName]/$pin"
        continue
      }
      lassign [$iterm getAvgXY] ok pin_x pin_y
      lappend registers [list $pin_x $register]
    }

    foreach entry [lsort -integer -index 0 $registers] {
      lassign $entry pin_x register
      set width [[$db findMaster $scan_twin([[$register getMaster] getName])] getWidth]
      set target [expr {$pin_x - $width / 2}]
      set done 0
      foreach row $rows {
        set row_box [$row getBBox]
        set origin [$row_box xMin]
        set limit [expr {min([$row_box xMax], [$box xMax]) - $width}]
        set x [expr {min(max($target, $next_free($row)), $limit)}]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        if {$x < $next_free($row)} {
          set x [expr {$x + $site_width}]
        }
        if {$x <= $limit && abs($x - $target) <= $reach} {
          $register setOrient [$row getOrient]
          $register setLocation $x [$row_box yMin]
          $register setPlacementStatus FIRM
          set next_free($row) [expr {$x + $width}]
          incr fixed
          set done 1
          break
        }
      }
      if {!$done} {
        lappend missed [$register getName]
      }
    }
  }
}
puts "floorplan: $fixed channel registers fixed beside their SRAM pins, [llength $missed] left to the placer"
foreach name [lrange $missed 0 9] {
  puts "floorplan:   $name"
}

source flow/pins.tcl

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def
