source flow/settings.tcl

# SIGN-OFF LIBRARIES
# The change is timed with the platform's Liberty files, which the sign-off reads, in place of the
# kit's newer copy that the flow's stages read. The two differ by about 0.19 ns of setup at slow.
set library_dir $platform_dir/lib
set slow_libs [list $library_dir/sg13g2_stdcell_slow_1p08V_125C.lib $library_dir/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $library_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $library_dir/${sram_master}_fast_1p32V_m55C.lib]
read_kit_corners

set layout $::env(LAYOUT_DIR)
set reports $layout/reports
file mkdir $reports
set prefix eco_
set flop_masters [lmap {plain twin} $scan_map {set twin}]
array set scan_twin $scan_map

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_point {net} {
  set iterm [driver $net]
  if {$iterm ne "NULL"} {
    return [center [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {0 0}
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] getName] in $::flop_masters}]
}

proc is_data_buffer {inst} {
  return [expr {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] && \
                ![string match clk* [$inst getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A net and the nets that buffers repeat it on.
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_data_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL" && $next ni $nets} {
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

# The nearest net with a free load, or the nearest one if none has room.
proc nearest_net {nets point limit} {
  set best NULL
  set best_distance 0
  set full NULL
  set full_distance 0
  foreach net $nets {
    set d [distance [net_point $net] $point]
    if {[load_count $net] < $limit} {
      if {$best eq "NULL" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    } elseif {$full eq "NULL" || $d < $full_distance} {
      set full $net
      set full_distance $d
    }
  }
  return [expr {$best ne "NULL" ? $best : $full}]
}

# Every pin that changes net goes through here, so that both nets lose their wires later.
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched [$net getName] 1
  }
  return $old
}

# The database keeps the brackets of netlist names escaped, and new names follow it.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc new_inst {master name point} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [odb_name $name]]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  place_at $inst $point
  dict set ::new_cells [$inst getName] $master
  return $inst
}

proc place_at {inst point} {
  set core [$::block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max(int([lindex $point 0]) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int([lindex $point 1]) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  set net [odb::dbNet_create $::block [odb_name $name]]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  dict set ::touched [$net getName] 1
  return $net
}

proc clean {name} {
  return [regsub -all {[^A-Za-z0-9_]+} $name _]
}

# INPUT PORTS
# Loads join a port's buffered net. A port that had no load, as hwdata[7] and hwdata[8] in the frozen
# netlist, gets its buffer here, of the master that the other bits of its bus carry.
proc port_buffer {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(input[0-9]+|eco_input_)} [$inst getName]]} {
      return [output_net $inst]
    }
  }
  if {[llength [$net getITerms]] > 0} {
    return $net
  }
  set master sg13g2_buf_1
  regexp {^(.*)\[[0-9]+\]$} $name -> bus
  foreach other [$::block getBTerms] {
    if {[info exists bus] && [string match "$bus\\\[*" [$other getName]] && [$other getNet] ne "NULL"} {
      foreach iterm [[$other getNet] getITerms] {
        if {[string match input* [[$iterm getInst] getName]]} {
          set master [[[$iterm getInst] getMaster] getName]
          break
        }
      }
    }
  }
  set buffer [new_inst $master ${::prefix}input_[clean $name] [net_point $net]]
  attach [$buffer findITerm A] $net
  set output [new_net ${::prefix}input_net_[clean $name]]
  [$buffer findITerm X] connect $output
  lappend ::port_buffers [list [$buffer getName] $master $name]
  return $output
}

# LEAVES
# A leaf of a copied cone joins the routed database at its register, macro, port or tie. Of the
# nets that carry it through buffers, the nearest with a free load is taken.
proc leaf_net {leaf point} {
  lassign $leaf kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name"
      }
      return $net
    }
    routed {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name in the routed database"
      }
      return [nearest_net [buffered_nets $net] $point $::fanout_limit]
    }
    seq {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "no cell $name in the routed database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net ${::prefix}net_[clean $name]_$pin]
        $iterm connect $net
      }
      return [nearest_net [buffered_nets $net] $point $::fanout_limit]
    }
    port {
      return [nearest_net [buffered_nets [port_buffer $name]] $point $::fanout_limit]
    }
    const {
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      if {![dict exists $::tie_nets $master]} {
        dict set ::tie_nets $master {}
        foreach inst [$::block getInsts] {
          if {[[$inst getMaster] getName] eq $master} {
            dict lappend ::tie_nets $master [output_net $inst]
          }
        }
      }
      set net [nearest_net [dict get $::tie_nets $master] $point $::tie_fanout]
      if {$net ne "NULL" && [load_count $net] < $::tie_fanout && \
          [distance [net_point $net] $point] < [$::block micronsToDbu $::tie_reach]} {
        return $net
      }
      incr ::tie_count
      set tie [new_inst $master ${::prefix}tie_$::tie_count $point]
      set net [new_net ${::prefix}tie_net_$::tie_count]
      [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      dict lappend ::tie_nets $master $net
      return $net
    }
  }
  error "unknown leaf $leaf"
}

# Where a leaf of a copied cone stands, for the first places of the new cells.
proc anchor_leaf {leaf} {
  lassign $leaf kind name pin
  switch $kind {
    seq {
      set inst [$::block findInst $name]
      if {$inst ne "NULL"} {
        return [list [center $inst]]
      }
    }
    routed {
      set net [$::block findNet $name]
      if {$net ne "NULL"} {
        return [list [net_point $net]]
      }
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        return [list [net_point [$bterm getNet]]]
      }
    }
  }
  return {}
}

# CLOCK LEAVES
proc clock_tree_nets {root} {
  set nets [list $root]
  set leaves {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    set flops 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_flop $inst]} {
        incr flops
      } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        set next [output_net $inst]
        if {$next ne "NULL" && $next ni $nets} {
          lappend nets $next
        }
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc sinks_center {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
  }
  return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}

# A new flop joins a leaf of its own clock with room within a cluster's reach. Failing that, it gets
# a leaf buffer of its own, a copy of the nearest leaf's driver on that driver's input net, so that
# its latency matches the neighbouring leaves.
proc clock_net {flop source pin} {
  if {$source eq ""} {
    set root [[$::block findBTerm $pin] getNet]
  } else {
    set root [[[$::block findInst $source] findITerm $pin] getNet]
  }
  set point [center $flop]
  set reach [$::block micronsToDbu $::clock_cluster_diameter]
  set leaves [lsort -integer -index 0 [lmap net [clock_tree_nets $root] {
    list [distance [sinks_center $net] $point] $net
  }]]
  foreach entry $leaves {
    lassign $entry d net
    if {$d <= $reach && [load_count $net] < $::clock_cluster_size} {
      lappend ::clock_leaves [list [$net getName] [$flop getName] "leaf with room"]
      return $net
    }
  }
  foreach entry $leaves {
    lassign $entry d net
    set leaf_driver [driver $net]
    if {$leaf_driver eq "NULL"} {
      continue
    }
    set leaf_inst [$leaf_driver getInst]
    set parent NULL
    foreach iterm [$leaf_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
      }
    }
    if {$parent eq "NULL" || [load_count $parent] >= $::clock_cluster_size} {
      continue
    }
    incr ::leaf_count
    set master [[$leaf_inst getMaster] getName]
    set name ${::prefix}clock_leaf_$::leaf_count
    set buffer [new_inst $master $name $point]
    [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] connect $parent
    dict set ::touched [$parent getName] 1
    set leaf [new_net ${::prefix}clock_net_$::leaf_count]
    [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $leaf
    $leaf setSigType CLOCK
    lappend ::leaf_buffers [list $name $master [$parent getName] [$leaf_inst getName] [$flop getName] \
      [format "no leaf of %s with room within %.0f um; beside %s on its input net %s" [$root getName] \
        $::clock_cluster_diameter [$leaf_inst getName] [$parent getName]]]
    lappend ::clock_leaves [list [$leaf getName] [$flop getName] "new leaf buffer $name"]
    return $leaf
  }
  error "no clock net with room for [$flop getName]"
}

# SCAN
proc clock_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Loads of a net behind buffers, delay cells and inverter pairs, which repair puts on scan paths, and
# output ports. A load behind an odd count of inverters sees the net inverted.
proc repeated_loads {net} {
  set queue [list [list $net 0]]
  set loads {}
  for {set i 0} {$i < [llength $queue]} {incr i} {
    lassign [lindex $queue $i] net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} $master]} {
        lappend queue [list [output_net [$iterm getInst]] $inverted]
      } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
        lappend queue [list [output_net [$iterm getInst]] [expr {!$inverted}]]
      } else {
        lappend loads [list $iterm $inverted]
      }
    }
  }
  return $loads
}

proc is_scan_load {entry} {
  lassign $entry load inverted
  if {$inverted} {
    return 0
  }
  if {[string match *BTerm* $load]} {
    return [string match scan_out* [$load getName]]
  }
  return [expr {[[$load getMTerm] getName] eq "SCD"}]
}

# The scan input that a flop's scan output reaches.
proc scan_next {flop} {
  foreach entry [repeated_loads [[$flop findITerm Q] getNet]] {
    if {[is_scan_load $entry] && ![string match *BTerm* [lindex $entry 0]]} {
      return [lindex $entry 0]
    }
  }
  return NULL
}

# A flop whose output feeds one register input alone may be a synchronizer's first stage.
proc maybe_first_stage {flop} {
  set loads {}
  foreach entry [repeated_loads [[$flop findITerm Q] getNet]] {
    if {![is_scan_load $entry]} {
      lappend loads [lindex $entry 0]
    }
  }
  set load [lindex $loads 0]
  return [expr {[llength $loads] == 1 && ![string match *BTerm* $load] && [[$load getMTerm] getName] eq "D"}]
}

proc stitch {flop} {
  set port [clock_port [[$flop findITerm CLK] getNet]]
  set point [center $flop]
  set candidates {}
  foreach inst [$::block getInsts] {
    if {$inst eq $flop || ![is_flop $inst] || [dict exists $::unstitched [plain_name [$inst getName]]]} {
      continue
    }
    lappend candidates [list [distance [center $inst] $point] $inst]
  }
  set rejected [dict create]
  foreach entry [lsort -integer -index 0 $candidates] {
    set neighbour [lindex $entry 1]
    if {[clock_port [[$neighbour findITerm CLK] getNet]] ne $port} {
      dict incr rejected "other clock"
      continue
    }
    if {[maybe_first_stage $neighbour]} {
      dict incr rejected "first stage"
      continue
    }
    set next [scan_next $neighbour]
    if {$next eq "NULL"} {
      dict incr rejected "chain end"
      continue
    }
    # The scan enable leaves are full, so a neighbour's net without room hands the flop to the
    # nearest net of the scan enable tree that has one, the port's own net aside.
    set enable [[$neighbour findITerm SCE] getNet]
    if {[load_count $enable] >= $::scan_enable_fanout} {
      set tree [lrange [buffered_nets [[$::block findBTerm scan_en] getNet]] 1 end]
      set enable [nearest_net $tree $point $::scan_enable_fanout]
    }
    set path [$next getNet]
    attach $next [[$flop findITerm Q] getNet]
    attach [$flop findITerm SCD] $path
    attach [$flop findITerm SCE] $enable
    lappend ::stitched [list [$flop getName] [$neighbour getName] [[$next getInst] getName] $port [$enable getName]]
    return
  }
  error "no scan neighbour for [$flop getName] on '$port': $rejected"
}

# DEAD LOGIC
# Cells that drive nothing, diodes aside, are removed until none is left. Flops, clock gates, the
# clock tree, port buffers and macros stay.
proc protected {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [is_flop $inst] || [string match *lgcp* [$master getName]] || \
                [regexp {^(clkbuf|clkload|input[0-9]|output[0-9]|eco_input_|eco_clock_)} [$inst getName]]}]
}

proc sweep {names} {
  set removed 0
  while {[llength $names] > 0} {
    set name [lindex $names end]
    set names [lrange $names 0 end-1]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set live 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
          lappend diodes [$iterm getInst]
        } else {
          set live 1
        }
      }
    }
    if {$live} {
      continue
    }
    set iterm [driver $net]
    if {$iterm ne "NULL"} {
      set inst [$iterm getInst]
      if {[protected $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend names [[$input getNet] getName]
        }
      }
      set cell [$inst getName]
      if {[dict exists $::new_cells $cell]} {
        dict unset ::new_cells $cell
      } else {
        lappend ::removed_cells [list $cell [[$inst getMaster] getName]]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach diode $diodes {
      lappend ::removed_cells [list [$diode getName] $::antenna_diode]
      odb::dbInst_destroy $diode
    }
    dict set ::touched $name 1
    odb::dbNet_destroy $net
  }
  return $removed
}

# ROUTING STEPS
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc pin_snapshot {} {
  set snapshot [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set snapshot [$net getName] [net_pins $net]
    }
  }
  return $snapshot
}

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# Nets whose pins changed, or whose cells moved or changed size, since the snapshots lose their wires.
proc unwire_changed {pins places} {
  set count 0
  set changes 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {[dict exists $::touched $name] || ![dict exists $pins $name] || \
                       [dict get $pins $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getName]
        if {![dict exists $places $cell] || \
            [dict get $places $cell] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      dict set ::changed_nets $name 1
      incr changes
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  set ::touched [dict create]
  return [list $changes $count]
}

proc moved_start_cells {} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name] && [lindex [dict get $::start_places $name] 0] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  return $moved
}

proc lock_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name] && [dict get $::start_status $name] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Start cells are locked while the new ones are legalized, so only these move. Repair shifts start
# cells aside to make room even when they are locked, so any it moved goes back to its place first.
proc place_new {} {
  set moved [moved_start_cells]
  foreach name $moved {
    [$::block findInst $name] setLocation {*}[lindex [dict get $::start_places $name] 0]
  }
  puts "eco: [llength $moved] start cells put back on their places before legalizing"
  lock_start_cells
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name] && [dict get $::start_status $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  check_supplies
  set moved [moved_start_cells]
  if {[llength $moved] > 0} {
    error "[llength $moved] start cells moved, [lindex $moved 0] first"
  }
}

# Pins over a slew, load or fanout limit. The platform's SRAM views give their outputs no load at
# all, so the start already has such pins, and only others count.
proc limit_pins {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

proc misses {} {
  set count 0
  foreach scene [sta::scenes] {
    foreach side {max min} {
      if {[sta::worst_slack_scene $scene $side] < 0} {
        incr count
      }
    }
  }
  foreach pin [limit_pins] {
    if {$pin ni $::start_limit_pins} {
      incr count
    }
  }
  return $count
}

# Timing repair with the start cells and the nets that the change left alone held, so that it
# buffers and sizes only what the change touched.
proc repair {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$::block getNets] {
    if {[dict exists $::start_pins [$net getName]] && ![dict exists $::changed_nets [$net getName]] && \
        ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  lock_start_cells
  repair_design
  puts "eco: [llength [moved_start_cells]] start cells moved by repair_design"
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_buffering
  puts "eco: [llength [moved_start_cells]] start cells moved by setup repair"
  repair_timing -hold -hold_margin $::hold_margin
  puts "eco: [llength [moved_start_cells]] start cells moved by hold repair"
  foreach object $held {
    $object setDoNotTouch 0
  }
}

proc route_changes {pins places stage} {
  lassign [unwire_changed $pins $places] changes unwired
  puts "eco: $changes nets changed, $unwired of them lose their wires ($stage)"
  global_route -end_incremental -congestion_report_file $::reports/eco_${stage}_congestion.rpt
}

proc detailed_route_checked {stage} {
  set report $::reports/eco_${stage}_drc.rpt
  detailed_route -output_drc $report -or_seed $::route_seed -verbose 1
  set violations [report_count $report {^violation type}]
  set antennas [check_antennas -report_file $::reports/eco_${stage}_antenna.rpt]
  puts "eco: $stage leaves $violations router violations and $antennas antenna violations"
  return [list $violations $antennas]
}

set fanout_limit 8                 ;# the library's fanout limit
# Setup repair sizes the copied cones with 0.6 ns in hand. With 0.1 ns they kept their synthesized sizes
# and the sign-off read 0.09 ns, below zero with the metal fill extracted. Larger margins, or repair with
# buffering, read no better here (0.40 to 0.64 ns) and added 20 to 230 more cells.
set eco_setup_margin 0.6           ;# ns
set tie_reach 50.0                 ;# um, farthest shared tie cell a new load takes
set tie_count 0
set leaf_count 0
set touched [dict create]
set changed_nets [dict create]
set tie_nets [dict create]
set new_cells [dict create]
set removed_cells {}
set port_buffers {}
set clock_leaves {}
set leaf_buffers {}
set stitched {}
set reclocked {}
set unstitched [dict create]

# TIMING BEFORE
# Extraction drops the router's patches, so it runs in a session of its own.
if {$::env(ECO_STEP) eq "before"} {
  read_db $::env(ECO_START)
  set ::clock_tree_built 1
  read_timing
  set_extraction_rules_file $rcx_rules
  extract_parasitics -for_timing
  report_modes $reports/before_summary.rpt
  set file [open $reports/before_limits.txt w]
  puts $file [join [limit_pins] "\n"]
  close $file
  puts [string trim [exec cat $reports/before_summary.rpt]]
  exit
}

if {$::env(ECO_STEP) eq "patch"} {
  set start [clock seconds]
  read_db $::env(ECO_START)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_timing
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
  set_extraction_rules_file $rcx_rules

  # START STATE
  remove_fillers
  set start_status [dict create]
  foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
  set start_pins [pin_snapshot]
  set start_places [placement_snapshot]
  set file [open $reports/before_limits.txt]
  set start_limit_pins [split [string trim [read $file]] "\n"]
  close $file
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # NEW CELLS AND NETS
  source $::env(ECO_PATCH)
  foreach name $eco_nets {
    new_net $name
  }
  set die [$block getDieArea]
  set center_point [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
  foreach cell $eco_cells {
    lassign $cell name master
    new_inst $master $name $center_point
  }
  foreach flop $eco_flops {
    lassign $flop name master
    if {![info exists scan_twin($master)]} {
      error "new register $name is a $master, which has no scan twin"
    }
    new_inst $scan_twin($master) $name $center_point
    dict set unstitched $name 1
  }

  # FIRST PLACES
  # Each new cell starts at the mean of its nets' centres, with leaves and changed ends fixed where
  # they stand, so that the legalizer finds it next to what it connects to.
  set anchors [dict create]
  set members [dict create]
  set cell_nets [dict create]
  foreach entry [concat $eco_pins $eco_flop_pins] {
    set cell [lindex $entry 0]
    set leaf [lrange $entry 2 end]
    if {[lindex $leaf 0] eq "sibling"} {
      continue
    }
    if {[lindex $leaf 0] eq "net"} {
      dict lappend members [lindex $leaf 1] $cell
      dict lappend cell_nets $cell [lindex $leaf 1]
    } elseif {[lindex $leaf 0] ne "clock"} {
      foreach point [anchor_leaf $leaf] {
        dict lappend anchors "leaf $cell [lindex $entry 1]" $point
        dict lappend cell_nets $cell "leaf $cell [lindex $entry 1]"
      }
    }
  }
  foreach sink $eco_sinks {
    lassign $sink kind name pin leaf_kind leaf_name
    if {$kind eq "pin"} {
      set point [center [$block findInst $name]]
    } else {
      set point [net_point [[$block findBTerm $pin] getNet]]
    }
    if {$leaf_kind eq "net"} {
      dict lappend anchors $leaf_name $point
    }
  }
  set position [dict create]
  foreach cell [dict keys $cell_nets] {
    dict set position $cell $center_point
  }
  for {set round 0} {$round < 40} {incr round} {
    set centres [dict create]
    foreach net [lsort -unique [concat [dict keys $members] [dict keys $anchors]]] {
      set points {}
      if {[dict exists $anchors $net]} {
        set points [dict get $anchors $net]
      }
      if {[dict exists $members $net]} {
        foreach cell [dict get $members $net] {
          if {[dict exists $position $cell]} {
            lappend points [dict get $position $cell]
          }
        }
      }
      if {[llength $points] > 0} {
        set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
        set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
        dict set centres $net [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
      }
    }
    foreach cell [dict keys $cell_nets] {
      set points [lmap net [dict get $cell_nets $cell] {
        expr {[dict exists $centres $net] ? [dict get $centres $net] : [continue]}
      }]
      if {[llength $points] > 0} {
        set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
        set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
        dict set position $cell [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
      }
    }
  }
  dict for {cell point} $position {
    place_at [$block findInst $cell] $point
  }

  # CONE PINS
  foreach entry $eco_pins {
    set inst [$block findInst [lindex $entry 0]]
    set net [leaf_net [lrange $entry 2 end] [center $inst]]
    attach [$inst findITerm [lindex $entry 1]] $net
  }

  # NEW FLOPS
  # The data input takes its cone, the reset the net that its sibling bits use, and the clock a
  # leaf of its own clock.
  foreach entry $eco_flop_pins {
    set rest [lassign $entry name pin kind]
    set flop [$block findInst $name]
    set iterm [$flop findITerm $pin]
    switch $kind {
      clock {
        attach $iterm [clock_net $flop {*}$rest]
      }
      sibling {
        regexp {^(.*)\[[0-9]+\]} $name -> stem
        set nets {}
        foreach inst [$block getInsts] {
          set other [plain_name [$inst getName]]
          if {[string first "$stem\[" $other] == 0 && [is_flop $inst] && \
              ![dict exists $unstitched $other] && [[$inst findITerm $pin] getNet] ne "NULL"} {
            lappend nets [[$inst findITerm $pin] getNet]
          }
        }
        set net NULL
        if {[llength $nets] > 0} {
          set net [nearest_net [lsort -unique $nets] [center $flop] $fanout_limit]
          if {[load_count $net] >= $fanout_limit} {
            set net NULL
          }
        }
        if {$net eq "NULL"} {
          set net [leaf_net $rest [center $flop]]
        }
        attach $iterm $net
      }
      default {
        attach $iterm [leaf_net [concat $kind $rest] [center $flop]]
      }
    }
  }

  # Registers whose name now stands for a bit of another gated clock move to a leaf of that clock.
  foreach entry $eco_reclocked {
    lassign $entry name pin kind source source_pin
    set flop [$block findInst $name]
    attach [$flop findITerm $pin] [clock_net $flop $source $source_pin]
    lappend reclocked $name
  }

  # CHANGED ENDS
  set dead {}
  foreach sink $eco_sinks {
    set rest [lassign $sink kind name pin]
    if {$kind eq "pin"} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no cell $name in the routed database"
      }
      set iterm [$inst findITerm $pin]
    } else {
      # The output port keeps its buffer, whose input takes the new cone.
      set port_net [[$block findBTerm $pin] getNet]
      set buffer [driver $port_net]
      if {$buffer eq "NULL" || ![regexp {^output[0-9]+$} [[$buffer getInst] getName]]} {
        error "output port $pin has no port buffer"
      }
      set inst [$buffer getInst]
      set iterm [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    }
    set old [attach $iterm [leaf_net $rest [center $inst]]]
    if {$old ne "NULL"} {
      lappend dead [$old getName]
    }
  }

  # SCAN OF NEW FLOPS
  foreach flop $eco_flops {
    set name [lindex $flop 0]
    stitch [$block findInst $name]
    dict unset unstitched $name
  }

  # DEAD LOGIC
  foreach name $eco_nets {
    lappend dead $name
  }
  sweep $dead
  puts "eco: [dict size $new_cells] cells added, [llength $removed_cells] start cells removed"

  # PATCHED NETLIST
  write_verilog -remove_cells $fill_cells $layout/patched.v
  check_supplies

  # The constraints are read again, because their exceptions name cells and the new flops must be
  # found by them, as the crossing from u_config_cdc.hold to u_config_cdc.cfg_word is.
  read_timing

  # PLACEMENT
  place_new

  # REPAIR ON GLOBAL ROUTES
  route_changes $start_pins $start_places place
  estimate_parasitics -global_routing
  report_modes $reports/eco_placed_summary.rpt
  puts [string trim [exec cat $reports/eco_placed_summary.rpt]]
  set pins [pin_snapshot]
  set places [placement_snapshot]
  global_route -start_incremental
  repair
  place_new
  route_changes $pins $places repaired
  estimate_parasitics -global_routing
  report_modes $reports/eco_repaired_summary.rpt
  puts [string trim [exec cat $reports/eco_repaired_summary.rpt]]

  # DETAILED ROUTE
  lassign [detailed_route_checked route] violations antennas
  for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    set pins [pin_snapshot]
    set places [placement_snapshot]
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    place_new
    route_changes $pins $places antenna_$round
    lassign [detailed_route_checked antenna_$round] violations antennas
  }

  # ROUTED REPAIR
  # A miss on the extracted wires gets another round of repair, routed again. The database is
  # written ahead of each extraction, which would drop the router's patches.
  write_db $layout/eco.odb
  extract_parasitics -for_timing
  report_modes $reports/eco_routed_summary.rpt
  for {set round 1} {[misses] > 0 && $round <= 2} {incr round} {
    set pins [pin_snapshot]
    set places [placement_snapshot]
    global_route -start_incremental
    repair
    place_new
    route_changes $pins $places routed_$round
    lassign [detailed_route_checked routed_$round] violations antennas
    write_db $layout/eco.odb
    extract_parasitics -for_timing
    report_modes $reports/eco_routed_summary.rpt
  }
  puts [string trim [exec cat $reports/eco_routed_summary.rpt]]
  if {$violations > 0 || $antennas > 0} {
    file delete $layout/eco.odb
    error "the routed change leaves $violations router violations and $antennas antenna violations"
  }

  # CHANGE LISTS
  set file [open $reports/eco_cells.txt w]
  dict for {name master} $new_cells {
    puts $file "added $name $master"
  }
  foreach entry $removed_cells {
    puts $file "removed [join $entry]"
  }
  foreach entry $port_buffers {
    puts $file "port_buffer [join $entry]"
  }
  foreach entry $leaf_buffers {
    lassign $entry name master parent neighbour flop why
    puts $file "leaf_buffer $name $master $flop: $why"
  }
  foreach entry $clock_leaves {
    puts $file "clock_leaf [join $entry]"
  }
  foreach name $reclocked {
    puts $file "reclocked $name"
  }
  foreach entry $stitched {
    lassign $entry flop neighbour next port enable
    puts $file "scan $flop after $neighbour, before $next, $port, enable $enable"
  }
  close $file
  puts "eco: patch step took [expr {[clock seconds] - $start}] s"
  exit
}

# SCAN CHAINS
# Each chain is followed from its scan input to its scan output. It must pass every flop of its own
# clock once and must not end on a possible synchronizer first stage.
proc check_chains {path} {
  set report [open $path w]
  set seen [dict create]
  dict for {clock chains} $::scan_domains {
    foreach chain $chains {
      set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
      set count 0
      set last NULL
      while 1 {
        set loads {}
        foreach entry [repeated_loads $net] {
          if {[is_scan_load $entry]} {
            lappend loads [lindex $entry 0]
          }
        }
        if {[llength $loads] != 1} {
          error "scan chain $chain: [llength $loads] scan loads after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
        }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
          if {[$load getName] ne "scan_out\[$chain\]"} {
            error "scan chain $chain ends on [$load getName]"
          }
          break
        }
        set flop [$load getInst]
        if {[dict exists $seen [$flop getName]]} {
          error "scan chain $chain passes [$flop getName] twice"
        }
        dict set seen [$flop getName] 1
        if {[clock_port [[$flop findITerm CLK] getNet]] ne $clock} {
          error "scan chain $chain on $clock holds [$flop getName] of another clock"
        }
        incr count
        set last $flop
        set net [[$flop findITerm Q] getNet]
      }
      if {$last eq "NULL" || [maybe_first_stage $last]} {
        error "scan chain $chain ends on [expr {$last eq "NULL" ? "no flop" : [$last getName]}]"
      }
      puts $report [format "chain %d %-8s %5d flops, last %s" $chain $clock $count [$last getName]]
    }
  }
  set flops 0
  foreach inst [$::block getInsts] {
    if {[is_flop $inst]} {
      incr flops
    }
  }
  puts $report "[dict size $seen] of $flops flops on the chains"
  close $report
  if {[dict size $seen] != $flops} {
    error "the scan chains pass [dict size $seen] of $flops flops"
  }
}

# FINISH
if {$::env(ECO_STEP) ne "finish"} {
  error "unknown step $::env(ECO_STEP)"
}
read_db $layout/eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_timing

# FILL
# Plain fill cells only, because the decap cells break rule M1.b.
filler_placement $fill_cells
check_placement -verbose
check_supplies

# NET NAMES
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from cells"

check_chains $reports/scan_chains.rpt

# ROUTING CHECKS
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
set faults [check_wiring]
drt::check_drc -output_file $reports/final_drc.rpt
set violations [report_count $reports/final_drc.rpt {^violation type}]
puts "eco: $violations rule violations, $antennas antenna violations, $faults wiring faults"
if {$violations > 0 || $antennas > 0 || $faults > 0} {
  error "the finished database has $violations rule violations, $antennas antenna violations and $faults wiring faults"
}

write_db $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells $fill_cells $layout/final.v

# TIMING AFTER
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
report_modes $reports/after_summary.rpt
foreach scene [sta::scenes] {
  foreach {side check} {max setup min hold} {
    report_checks -scenes [$scene name] -path_delay $side -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3 > $reports/after_${check}_[$scene name].rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/after_electrical.rpt

# CHANGED CLOCK LEAVES
# Latency at the flops of each leaf that took a new flop, and at the leaves beside it on the same
# driver net, midway between early and late.
proc latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc leaf_latencies {net corner} {
  set times {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_flop $inst]} {
      set time [latency [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  return $times
}

set skew [open $reports/clock_leaves.rpt w]
set leaves {}
set file [open $reports/eco_cells.txt]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "clock_leaf"} {
    lappend leaves [lindex $line 1]
  }
}
close $file
foreach name [lsort -unique $leaves] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $skew "$name: net not found"
    continue
  }
  set leaf_driver [driver $net]
  set parent [lindex [lmap iterm [[$leaf_driver getInst] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}] 0]
  foreach corner {slow fast} {
    set own [leaf_latencies $net $corner]
    set beside {}
    foreach iterm [$parent getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ne [$leaf_driver getInst] && ![is_flop $inst]} {
        set other [output_net $inst]
        if {$other ne "NULL"} {
          lappend beside {*}[leaf_latencies $other $corner]
        }
      }
    }
    set all [lsort -real [concat $own $beside]]
    if {[llength $own] == 0} {
      puts $skew [format "%-28s %-5s no propagated arrival" $name $corner]
      continue
    }
    set own [lsort -real $own]
    puts $skew [format "%-28s %-5s %d flops %.3f to %.3f ns, %d beside it, all %.3f to %.3f ns, skew %.3f ns" \
      $name $corner [llength $own] [lindex $own 0] [lindex $own end] [llength $beside] \
      [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
  }
}
close $skew
puts [string trim [exec cat $reports/after_summary.rpt]]
puts [string trim [exec cat $reports/clock_leaves.rpt]]
