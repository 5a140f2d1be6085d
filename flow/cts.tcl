source flow/settings.tcl
read_kit_corners
set layout $::env(LAYOUT_DIR)
set reports $layout/reports
read_db $layout/4_4_placed.odb
read_timing
set_routing_layers -signal $min_route_layer-$max_route_layer
set block [ord::get_db_block]

# ROOT CLOCK GATES
# The seven root gates and their enable registers go under the clock pin, so that the gated
# trees branch off next to the clock entry. The legalizer spreads them from one point, and the
# gates are then fixed, since the tree builder would move them to the middle of their loads.
set entry [[$block findBTerm clk_dmap] getBBox]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2}]
set entry_y [expr {[[$block getCoreArea] yMax] - 2 * [$block micronsToDbu $row_height]}]
set root_cells [get_cells {u_clock_control.g_gate[*].u_gate.u_cell u_clock_control.enable*}]
if {[llength $root_cells] != 14} {
  error "expected seven root clock gates and seven enable registers, found [llength $root_cells] cells"
}
foreach cell $root_cells {
  [$block findInst [get_full_name $cell]] setLocation $entry_x $entry_y
}
detailed_placement
foreach cell [get_cells {u_clock_control.g_gate[*].u_gate.u_cell}] {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}
estimate_parasitics -placement

# CLOCK TREE
# The SRAM clock pins are given a negative latency, which the tree builds as skew and then
# removes. They then arrive ahead of the channel registers that drive their inputs, because
# A_DIN and A_ADDR need about 1 ns of hold at slow.
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
set sram_clocks [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK"]
set_clock_latency -$sram_clock_lead $sram_clocks
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}[clock_tree_extra_options $clock_max_skew]

# GATE LOADS
# A gate drives at most eight clock pins, or one level of clock buffers, since the gate cell's slew
# past eight pins and a wire breaks the sign-off's clock-pin slew.
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set output [[$block findInst [get_full_name $gate]] findITerm GCLK]
  set pins 0
  set buffers 0
  foreach load [[$output getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
      incr buffers
    } else {
      incr pins
    }
  }
  if {$pins + $buffers > $clock_cluster_size || ($pins > 0 && $buffers > 0)} {
    error "[get_full_name $gate] drives $pins clock pins and $buffers buffers"
  }
}

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
report_stage 5_cts_tree

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies

write_db $layout/5_cts.odb
write_def $layout/5_cts.def

estimate_parasitics -placement
report_stage 5_cts
