source flow/settings.tcl
read_kit_corners
set layout $::env(LAYOUT_DIR)
set reports $layout/reports
read_db $layout/6_route.odb
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# The database is saved before extraction, which would drop the router's patches.
write_db $layout/6_eco.odb
write_def $layout/6_eco.def

# CLOCK TREE ON THE ROUTES
# The tree is evened out once more on the extracted routes, which reroutes the clock nets it changes.
even_out_routed_clock_tree $clock_max_skew $rcx_rules $route_seed
write_db $layout/6_eco.odb
write_def $layout/6_eco.def

# CLOCK LEAF BALANCE
# The tree builder counts the SRAM clock pins, which lead on purpose by about 0.9 ns, in the skew it
# evens out, so it can leave a few register leaves well ahead of the rest; in the gated trees these
# are small groups near the clock entry. On the extracted routes, every leaf net whose registers are
# on average more than clock_leaf_margin ahead of all registers' mean at slow gets one buffer after
# its driver, if its latest register stays under the latest of all with clock_leaf_lift added. Only
# the new buffers move when the placement is legalized, and only the nets that changed are routed.
proc register_arrivals {clock scene} {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {![regexp "\\([get_name $clock] \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "no rising arrival of [get_name $clock] at [get_full_name $pin] in $scene"
    }
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
  }
  return $arrivals
}

proc balance_clock_leaves {clock scene margin lift master} {
  set arrivals [register_arrivals $clock $scene]
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set latest [::tcl::mathfunc::max {*}$times]
  set leaves [dict create]
  dict for {pin time} $arrivals {
    dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] $time
  }
  set block [ord::get_db_block]
  set lifted 0
  dict for {net leaf_times} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}]
    if {$leaf_mean >= $mean - $margin || [::tcl::mathfunc::max {*}$leaf_times] + $lift >= $latest} {
      continue
    }
    set wire [[$block findNet $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    insert_buffer -buffer_cell $master -net $net -buffer_name clock_leaf -net_name clock_leaf
    incr lifted
  }
  puts [format "eco: %s at %s, register mean %.3f ns, latest %.3f ns; %d of %d leaves lifted" \
    [get_name $clock] $scene $mean $latest $lifted [dict size $leaves]]
  return $lifted
}

# PORT BUFFERS
# Timing repair can take out a port's input buffer and wire the port to logic, which the sign-off
# refuses. Each input port whose net meets a cell other than a buffer or a diode gets a buffer
# again; an output port driven by such a cell stops the stage.
proc restore_port_buffers {master} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set restored 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set others 0
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      set buffer 0
      foreach pattern $::port_buffer_masters {
        if {[string match $pattern $cell]} {
          set buffer 1
        }
      }
      if {$cell ne $::antenna_diode && !$buffer} {
        incr others
      }
    }
    if {$others == 0} {
      continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
      error "output port [$bterm getName] has no buffer of its own"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    insert_buffer -buffer_cell $master -net [$net getName] -buffer_name port_buffer -net_name port_buffer
    puts "eco: input [$bterm getName] had no buffer of its own"
    incr restored
  }
  return $restored
}

extract_corners $layout/6_eco.spef
report_stage 6_eco_tree
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
global_route -start_incremental
set restored [restore_port_buffers $port_buffer]
set lifted [balance_clock_leaves [get_clocks clk_dmap] slow $clock_leaf_margin $clock_leaf_lift $clock_leaf_buffer]
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
if {$lifted + $restored > 0} {
  detailed_route -output_drc $reports/6_eco_leaves_drc.rpt -or_seed $route_seed -verbose 1
  set violations [report_count $reports/6_eco_leaves_drc.rpt {^violation type}]
  puts "eco: $violations router violations after the leaf and port buffers"
  if {$violations > 0} {
    error "routing the leaf and port buffers leaves $violations violations, see $reports/6_eco_leaves_drc.rpt"
  }
}
write_db $layout/6_eco.odb
write_def $layout/6_eco.def

# EXTRACTED TIMING
extract_corners $layout/6_eco.spef
report_stage 6_eco_before

# ROUTED REPAIR
# Setup or hold that misses in either mode at either corner, or a broken slew, load or fanout limit, gets a
# round of repair on the routed database. Each round reroutes and extracts again.
set misses 0
foreach scene [sta::scenes] {
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0} {
      incr misses
    }
  }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $limits] ne ""} {
  incr misses
}
puts "eco: $misses kinds of miss"
if {$misses > 0} {
  repair_routed $setup_margin $hold_margin $rcx_rules $route_seed
  write_db $layout/6_eco.odb
  write_def $layout/6_eco.def
  extract_corners $layout/6_eco.spef
  report_stage 6_eco
}
