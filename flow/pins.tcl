set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STACK OUTLINE
set west_inner {}
set east_inner {}
set stack_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  if {$stack_bottom eq {} || $bottom < $stack_bottom} {
    set stack_bottom $bottom
  }
  if {[string match $cell_banks [$inst getName]]} {
    set edge [expr {double([$box xMax]) / $dbu}]
    if {$west_inner eq {} || $edge > $west_inner} {
      set west_inner $edge
    }
  } else {
    set edge [expr {double([$box xMin]) / $dbu}]
    if {$east_inner eq {} || $edge < $east_inner} {
      set east_inner $edge
    }
  }
}
set die [$block getDieArea]
set die_bottom [expr {double([$die yMin]) / $dbu}]

# PORT GROUPS
set groups {west east clocks ahb scan}
foreach group $groups {
  set members($group) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match cell_* $name]} {
    lappend members(west) $name
  } elseif {[string match prior_* $name] || [string match llr_* $name]} {
    lappend members(east) $name
  } elseif {$name in {clk_dmap hclk dmap_rst_n hresetn}} {
    lappend members(clocks) $name
  } elseif {[string match scan_* $name]} {
    lappend members(scan) $name
  } elseif {[string match h* $name] || $name eq "irq"} {
    lappend members(ahb) $name
  } else {
    error "port $name belongs to no edge"
  }
}

# EDGE SPANS
# Clocks and resets sit in the middle of the north edge, over the root clock gates.
set low [expr {$die_bottom + $pin_edge_clearance}]
set high [expr {$stack_bottom - $pin_edge_clearance}]
set north_left [expr {$west_inner + $pin_edge_clearance}]
set north_right [expr {$east_inner - $pin_edge_clearance}]
set centre [expr {($north_left + $north_right) / 2}]
set span(west) [format "left:%.2f-%.2f" $low $high]
set span(east) [format "right:%.2f-%.2f" $low $high]
set span(clocks) [format "top:%.2f-%.2f" [expr {$centre - 15}] [expr {$centre + 15}]]
set span(ahb) [format "top:%.2f-%.2f" $north_left [expr {$centre - 25}]]
set span(scan) [format "top:%.2f-%.2f" [expr {$centre + 25}] $north_right]

foreach group $groups {
  puts "pins: [llength $members($group)] $group ports on $span($group)"
  set_io_pin_constraint -pin_names $members($group) -region $span($group)
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_edge_clearance
