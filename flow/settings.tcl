# TOOL HOOKS
# The place-and-route tool's own commands are reached through procedures of a hooks file that the
# tool's command line names (LAYOUT_HOOKS): clock_tree_extra_options, even_out_clock_tree,
# even_out_routed_clock_tree and repair_routed. A script that calls one stops where it is missing.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# KIT
# The flow times what the sign-off times. The cells' Liberty is the OpenROAD platform's copy. The
# platform's SRAM view gives one max_capacitance without its unit, which the sign-off corrects, and
# the kit's view is that corrected copy line for line.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set library_dir $platform_dir/lib
set sram_library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $platform_dir/lef/$sram_master.lef
set slow_libs [list \
  $library_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_library_dir/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $library_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_library_dir/${sram_master}_fast_1p32V_m55C.lib]
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set tie_fanout 8                   ;# the library's fanout limit
if {[info exists ::env(LAYOUT_THREADS)]} {
  set threads $::env(LAYOUT_THREADS)
} else {
  set threads 4
}

# The slow corner alone up to placement, and both corners from the clock tree on, where hold is
# repaired at both.
proc read_kit {{corners slow}} {
  set ::corners $corners
  define_corners {*}$corners
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  set_thread_count $::threads
}

proc read_kit_corners {} {
  read_kit {slow fast}
}

# MODES
# Each corner's scene times the func constraints, and a second scene the shift constraints,
# because the func mode holds scan_en low and leaves every scan path out of hold repair.
proc read_timing {} {
  read_sdc -mode func $::env(LAYOUT_SDC)
  read_sdc -mode shift $::env(LAYOUT_SHIFT_SDC)
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach corner $::corners {
    if {"shift_$corner" ni $scenes} {
      define_scene shift_$corner -mode shift -liberty [set ::${corner}_libs]
    }
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

# Worst setup and hold slack and their sums in each scene, that is each mode at each corner.
proc report_modes {path} {
  set summary [open $path w]
  foreach scene [sta::scenes] {
    foreach {side check} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $summary [format "%-10s %-6s worst %8.3f ns  total %10.3f ns" [$scene name] $check $worst $total]
    }
  }
  close $summary
}

proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are on no supply net"
  }
}

# Index of a point along a Hilbert curve over the die, so that points close in the index lie close together.
proc curve_index {x y} {
  set die [[ord::get_db_block] getDieArea]
  set scale [expr {65535.0 / max([$die dx], [$die dy])}]
  set x [expr {int($x * $scale)}]
  set y [expr {int($y * $scale)}]
  set n 65536
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# FLOORPLAN
set top viseu_dmap
set core_utilization 0.53          ;# cells and SRAMs over the core, at the floorplan
set core_aspect 1.6                ;# width over height
set frozen_cell_area 467023.0      ;# um2, standard cells of the netlist frozen at RTL freeze, which holds the outline
set core_margin_x 40.32            ;# a routing lane beside each stack, in whole sites and tracks
set core_margin_y 11.34            ;# whole rows and tracks
set track_pitch_x 0.48
set track_pitch_y 0.42
set row_height 3.78

# SRAM STACKS
set cell_banks *u_cell_store*
set prior_banks *u_prior_store*
set sram_channel 80.0              ;# between the two pin edges of a pair
set sram_gap 20.0                  ;# between the pairs, pinless edges face each other
set sram_halo 5.0                  ;# rows kept off every SRAM edge
set channel_register_reach 50.0    ;# farthest a channel register sits from its SRAM pin
set sram_mouth_depth 30.0          ;# um, strip along a stack's inner edge
set sram_channel_keepout 40.0      ;# um into each channel from its open end
set sram_mouth_density 50          ;# percent, the placer's ceiling along the edge
set sram_mouth_overhang 10.0       ;# um, beyond each channel's width, of the free area before its mouth

# PINS
set pin_reference flow/pins_release_1_2.tsv

# POWER GRID
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 75.6
set top_strap_offset 20.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0
# A channel's wires thin out with the distance from its open end. With 80 um cleared the overflow
# moved to the next strap in, and 160 um (four straps) left none at any strap.
set channel_end_clearance 160.0    ;# um at the open end of each SRAM channel without strap vias

# CHIP GRID
# The TopMetal2 grid that the block is signed off against. It is the chip's, so nothing here is
# drawn; the landing points feed the IR analysis.
set chip_strap_width 10.0          ;# um, TopMetal2, horizontal
set chip_strap_pitch 200.0         ;# um between straps of one net, VSS halfway between VDD
set chip_strap_offset 100.0        ;# um, first VDD strap's centre above the die's lower edge

# SCAN
set scan_domains {clk_dmap {0 1 2 3 4 5 6} hclk {7}}
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8           ;# the library's fanout limit

# PLACEMENT
set place_density 0.62
set setup_margin 0.0
set min_route_layer Metal2
set max_route_layer Metal5

# CLOCK TREE
set clock_cluster_size 8           ;# the library's fanout limit binds the tree's leaves too
set clock_cluster_diameter 60.0    ;# um
set clock_max_skew 0.1             ;# ns, the tree's own skew, so that routing leaves it under the 0.3 ns bound
set clock_leaf_margin 0.1         ;# ns at slow: a leaf this far ahead of the registers' mean gets a buffer
set clock_leaf_lift 0.15          ;# ns at slow, at most, that the buffer adds, held under the latest register
set clock_leaf_buffer sg13g2_buf_2
set sram_clock_lead 0.9            ;# ns at slow, SRAM clock pins ahead of their channel registers
set hold_margin 0.1                ;# ns, a reserve for the step from estimated to extracted wires

# TRIAL GLOBAL ROUTE
# Capacity held back for the detailed router. The horizontal layers carry the SRAM channels' wires
# out of the channel ends, and Metal2 reaches the SRAM pins, so little is held back on either. The
# detailed router takes seconds on this block, so a larger reserve buys no run time.
set route_adjustments {Metal2 0.3 Metal3 0.05 Metal4 0.05 Metal5 0.05}

# ROUTING
set antenna_diode sg13g2_antennanp
set antenna_margin 30              ;# percent below the allowed ratios
set route_seed 1
set port_buffer sg13g2_buf_8        ;# drives the whole net from the port to its logic
set port_buffer_masters {sg13g2_buf_* sg13g2_dlygate*}  ;# what may stand at a port, hold repair's delay cells included
# The router's congestion report lists the gcell edges at or over their capacity after the reserve.
# The gated channel registers leave up to a dozen such edges at the mouth of the prior stack's lower
# channel, each with free tracks, and the detailed router clears them, so those go on to it and its
# violations fail the stage.
set route_overflow_allowed 12
set rcx_rules $platform_dir/rcx_patterns.rules
# The rules hold one nominal model. The sign-off scales its capacitance by these factors at each corner.
set rcx_capacitance_scale {slow 1.12 fast 0.88}

# Routed parasitics for every scene, with each corner's capacitance scaled as the sign-off scales it.
# The nominal SPEF is kept beside the stage's database.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  set file [open $spef]
  set nominal [read $file]
  close $file
  foreach {corner scale} $::rcx_capacitance_scale {
    set text $nominal
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
      error "$spef has no nominal capacitance unit"
    }
    set scaled [file rootname $spef]_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file $text
    close $file
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $scaled
    }
  }
}

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Lines of a report that match a pattern; a missing report is an error.
proc report_count {path pattern} {
  set file [open $path]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {[regexp $pattern $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# STAGE REPORTS
# Worst slack and its sum at each corner, the tree's latency and skew, hold into the SRAM inputs,
# and the electrical limits.
proc report_stage {stage} {
  set reports $::env(LAYOUT_DIR)/reports
  report_modes $reports/${stage}_summary.rpt
  foreach scene [sta::scenes] {
    foreach {side check} {max setup min hold} {
      report_checks -scenes [$scene name] -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_${check}_[$scene name].rpt
    }
  }
  set summary [open $reports/${stage}_summary.rpt a]

  # Hold into the SRAM inputs, which the early SRAM clock and the delay cells cover.
  set srams [get_cells -hierarchical -filter "ref_name == $::sram_master"]
  set inputs [get_pins -of_objects $srams -filter "lib_pin_name =~ A_DIN* || lib_pin_name =~ A_ADDR* || lib_pin_name == A_MEN || lib_pin_name == A_WEN || lib_pin_name == A_REN"]
  set sram_report [open $reports/${stage}_sram_hold.rpt w]
  foreach corner {slow fast} {
    with_output_to_variable text {report_checks -scenes $corner -path_delay min -to $inputs \
      -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3}
    puts $sram_report $text
    if {[regexp {\(RM_\S+\)\s+\S+\s+\S+\s+(\S+)} $text -> worst]} {
      puts $summary [format "%-10s hold into SRAM inputs, worst %8.3f ns over %d pins" $corner $worst [llength $inputs]]
    }
  }
  close $sram_report
  close $summary

  set clock_report [open $reports/${stage}_clock.rpt w]
  puts $clock_report [register_latency]
  close $clock_report
  report_clock_latency -digits 3 >> $reports/${stage}_clock.rpt
  foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 3 >> $reports/${stage}_clock.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area > $reports/${stage}_area.rpt
  puts [string trim [exec cat $reports/${stage}_summary.rpt]]
  puts [string trim [exec head -n 10 $reports/${stage}_clock.rpt]]
}

# Rising-edge latency at the clock pins of registers and of SRAMs apart, midway between early and
# late, at each corner. Clock gates are left out.
proc register_latency {} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups [dict create registers {} srams {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      dict lappend groups [expr {[[$inst getMaster] isBlock] ? "srams" : "registers"}] $pin
    }
    dict for {group pins} $groups {
      if {[llength $pins] == 0} {
        continue
      }
      foreach corner {slow fast} {
        set times {}
        foreach pin $pins {
          with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
          if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
          }
        }
        if {[llength $times] == 0} {
          lappend lines [format "%-9s %-5s %-9s no propagated arrivals" $name $corner $group]
          continue
        }
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [lindex $times 0]
        set high [lindex $times end]
        lappend lines [format "%-9s %-5s %-9s %5d  latency min %.3f mean %.3f max %.3f ns  spread %.3f ns" \
          $name $corner $group [llength $times] $low $mean $high [expr {$high - $low}]]
      }
    }
  }
  return [join $lines "\n"]
}
