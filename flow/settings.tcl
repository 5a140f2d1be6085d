# KIT
# The LEF views are the OpenROAD platform's, which sign-off reads too, and the Liberty views the kit's.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $platform_dir/lef/$sram_master.lef
set slow_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set tie_fanout 8                   ;# the library's fanout limit
if {[info exists ::env(LAYOUT_THREADS)]} {
  set threads $::env(LAYOUT_THREADS)
} else {
  set threads 4
}

proc read_kit {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  set_thread_count $::threads
}

proc read_timing {} {
  read_sdc $::env(LAYOUT_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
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
set frozen_cell_area {}            ;# um2, set at RTL freeze to hold the outline, empty to size from the netlist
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

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_edge_clearance 10.0        ;# from the SRAM stacks and the die corners

# POWER GRID
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 75.6
set top_strap_offset 20.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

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

# TRIAL GLOBAL ROUTE
# Capacity held back for the detailed router, most on the crowded lower layers.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
