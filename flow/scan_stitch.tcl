source flow/settings.tcl
read_kit
read_db $::env(LAYOUT_DIR)/4_1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_flops [lmap {plain twin} $scan_map {set twin}]
set links 0

proc is_flop {inst} {
  return [expr {[[$inst getMaster] getName] in $::scan_flops}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Follows a net back through buffers, inverters and clock gates to a port or to the cell that starts it.
proc source_of {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return {none {}}
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      return [list flop $inst]
    }
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend pins [$mterm getName]
      }
    }
    if {"CLK" in $pins} {
      set net [pin_net $inst CLK]
    } elseif {[llength $pins] == 1} {
      set net [pin_net $inst [lindex $pins 0]]
    } else {
      return [list cell $inst]
    }
  }
  return {none {}}
}

proc domain {inst} {
  lassign [source_of [pin_net $inst CLK]] kind name
  return [expr {$kind eq "port" ? $name : ""}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc curve_position {inst} {
  lassign [location $inst] x y
  return [curve_index $x $y]
}

proc new_net {prefix} {
  incr ::links
  return [odb::dbNet_create $::block ${prefix}_$::links]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [new_net scan_q]
    $q connect $net
  }
  return $net
}

# Removes the cells left driving nothing once a scan output no longer takes its tie.
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set iterm [driver $net]
  set inputs {}
  if {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead $input
  }
}

# DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set clock_of($inst) [domain $inst]
}
foreach inst $flops {
  if {![dict exists $scan_domains $clock_of($inst)]} {
    error "flop [$inst getName] is clocked from '$clock_of($inst)', which has no scan chain"
  }
}

# SYNCHRONIZERS
# A first stage takes data from another domain, or a constant under a port's reset, and drives only
# its second stage. The pair is kept together in that order, so no chain ends on a first stage.
set second_of [dict create]
foreach inst $flops {
  set loads [input_pins [output_net $inst]]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {![is_flop $next] || [[$load getMTerm] getName] ne "D" || $clock_of($next) ne $clock_of($inst)} {
    continue
  }
  lassign [source_of [pin_net $inst D]] kind from
  if {$kind eq "flop" && $clock_of($from) ne $clock_of($inst)} {
    dict set second_of $inst $next
  } elseif {$kind eq "cell" && [string match *tie* [[$from getMaster] getName]] && \
            [lindex [source_of [pin_net $inst RESET_B]] 0] eq "port"} {
    dict set second_of $inst $next
  }
}
set seconds [dict values $second_of]
puts "scan: [dict size $second_of] synchronizers"

# CHAINS
# Each domain's flops are ordered along a Hilbert curve over the die and cut into chains of equal length.
set chain_count 0
dict for {clock chains} $scan_domains {
  set units {}
  set total 0
  foreach inst $flops {
    if {$clock_of($inst) ne $clock || $inst in $seconds} {
      continue
    }
    if {[dict exists $second_of $inst]} {
      set members [list $inst [dict get $second_of $inst]]
    } else {
      set members [list $inst]
    }
    lappend units [list [curve_position $inst] $members]
    incr total [llength $members]
  }
  set units [lsort -integer -index 0 $units]

  set index 0
  set placed 0
  set count [llength $chains]
  for {set i 0} {$i < $count} {incr i} {
    set chain [lindex $chains $i]
    set goal [expr {round(double($total) * ($i + 1) / $count)}]
    set members {}
    while {$index < [llength $units] && ($placed < $goal || $i == $count - 1)} {
      set unit [lindex $units $index 1]
      lappend members {*}$unit
      incr placed [llength $unit]
      incr index
    }
    if {[llength $members] == 0} {
      error "scan chain $chain on $clock is empty"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan_in or scan_out port for chain $chain"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
    }
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie ne "NULL"} {
      remove_dead $tie
    }
    puts "scan: chain $chain on $clock, [llength $members] flops"
    incr chain_count
  }
}

# SCAN ENABLE TREE
proc buffer_loads {loads level} {
  set buffer [$::db findMaster $::scan_enable_buffer]
  set sorted [lsort -integer -index 0 [lmap iterm $loads {
    list [curve_position [$iterm getInst]] $iterm
  }]]
  set drivers {}
  for {set i 0} {$i < [llength $sorted]} {incr i $::scan_enable_fanout} {
    set group [lmap entry [lrange $sorted $i [expr {$i + $::scan_enable_fanout - 1}]] {lindex $entry 1}]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [location [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set index [llength $drivers]
    set inst [odb::dbInst_create $::block $buffer scan_en_tree_${level}_$index]
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
    # A net may not share its name with a cell, which the netlist reader of sign-off refuses.
    set net [odb::dbNet_create $::block scan_en_net_${level}_$index]
    [$inst findITerm X] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [$inst findITerm A]
  }
  return $drivers
}

set port_net [[$block findBTerm scan_en] getNet]
set loads [input_pins $port_net]
puts "scan: scan_en drives [llength $loads] pins"
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set loads [buffer_loads $loads $level]
  puts "scan: scan_en tree level $level, [llength $loads] buffers"
  incr level
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $port_net
}

# Both modes hold scan_en constant, so repair sees no timing on the tree and sized every buffer
# down to the smallest, which left the upper levels' long nets over the slew limit at slow.
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
check_placement -verbose
check_supplies

# CONSTRAINT CHECK
read_timing
check_setup -verbose -unconstrained_endpoints -no_clock > $::env(LAYOUT_DIR)/reports/constraints.rpt
set report [open $::env(LAYOUT_DIR)/reports/constraints.rpt]
set gaps [string trim [read $report]]
close $report
if {$gaps ne ""} {
  puts $gaps
  error "the constraints leave endpoints or registers untimed"
}

write_db $::env(LAYOUT_DIR)/4_2_stitch.odb
write_def $::env(LAYOUT_DIR)/4_2_stitch.def
