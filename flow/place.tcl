source flow/settings.tcl
read_kit
set layout $::env(LAYOUT_DIR)

proc save {name} {
  write_db $::env(LAYOUT_DIR)/$name.odb
  write_def $::env(LAYOUT_DIR)/$name.def
}

# FIRST GLOBAL PLACEMENT
# It gives the scan flops their places for stitching, and timing-driven placement goes on from here.
if {$::env(LAYOUT_PLACE_STEP) eq "global"} {
  read_db $layout/3_pdn.odb
  read_timing
  set_routing_layers -signal $min_route_layer-$max_route_layer
  global_placement -density $place_density
  detailed_placement
  check_placement -verbose
  save 4_1_global
  exit
}

# TRIAL GLOBAL ROUTE
if {$::env(LAYOUT_PLACE_STEP) eq "route"} {
  read_db $layout/4_4_placed.odb
  read_timing
  set_routing_layers -signal $min_route_layer-$max_route_layer
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -verbose -congestion_report_file $layout/reports/congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max > $layout/reports/route_slack.rpt
  report_tns >> $layout/reports/route_slack.rpt
  exit
}

read_db $layout/4_2_stitch.odb
read_timing
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# TIE CELLS
# Synthesis leaves one tie cell for each constant. Its loads are split into groups of neighbours
# along a Hilbert curve, each with a tie cell of its own at the group's centre.
proc share_ties {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output $mterm
    }
  }
  set loads {}
  set old {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm [$output getName]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list [curve_index $x $y] $iterm $x $y]
      }
    }
    if {[llength [$net getBTerms]] == 0} {
      lappend old $inst $net
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set count 0
  for {set i 0} {$i < [llength $loads]} {incr i $::tie_fanout} {
    set group [lrange $loads $i [expr {$i + $::tie_fanout - 1}]]
    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 2]
      incr y [lindex $entry 3]
    }
    set name ${master_name}_shared_$count
    set tie [odb::dbInst_create $block $master $name]
    $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$tie findITerm [$output getName]] connect $net
    foreach entry $group {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $net
    }
    incr count
  }
  foreach {inst net} $old {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "place: [llength $loads] loads of $master_name on $count cells"
}

foreach tie $tie_cells {
  share_ties $tie
}

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports
repair_design
save 4_3_resized

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Timing repair takes out buffers that the first repair put in, so slew and load are repaired again.
repair_design
detailed_placement
check_placement -verbose

# SUPPLY CHECK
check_supplies
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not fully connected"
  }
}
save 4_4_placed

# REPORTS
# Paths are grouped by what the RTL can change: SRAM reads, the fold's held minima, clock-gate enables, lanes.
estimate_parasitics -placement
set reports $layout/reports
proc group {name direction objects} {
  if {[llength $objects] > 0} {
    group_path -name $name $direction $objects
  }
}
group sram_read -from [get_cells -hierarchical -filter "ref_name == $sram_master"]
group clock_gate -to [get_pins -hierarchical -filter "lib_pin_name == GATE"]
group fold -to [get_cells -quiet -hierarchical *u_fold*]
group lanes -to [get_cells -quiet -hierarchical *u_lane*]
report_design_area > $reports/place_area.rpt
report_worst_slack -max > $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_modes $reports/place_summary.rpt
