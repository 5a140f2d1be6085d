source flow/settings.tcl
read_kit
read_db $::env(LAYOUT_DIR)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# FLOP SWAP
# A scan flop has two more pins than its plain twin, so each flop is rebuilt under its own name.
array set scan_twin $scan_map
set flops {}
foreach inst [$block getInsts] {
  if {[info exists scan_twin([[$inst getMaster] getName])]} {
    lappend flops $inst
  }
}

set area_before 0
set area_after 0
foreach inst $flops {
  set name [$inst getName]
  set plain [$inst getMaster]
  set twin [$db findMaster $scan_twin([$plain getName])]
  if {$twin eq "NULL"} {
    error "no scan flop $scan_twin([$plain getName]) in the library"
  }
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
  }
  foreach {pin net} $pins {
    set iterm [$scan_flop findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net
  incr area_before [expr {[$plain getWidth] * [$plain getHeight]}]
  incr area_after [expr {[$twin getWidth] * [$twin getHeight]}]
}

set dbu [$block getDbUnitsPerMicron]
puts [format "scan: %d flops swapped, flop area %.0f to %.0f um2" [llength $flops] \
  [expr {double($area_before) / $dbu / $dbu}] [expr {double($area_after) / $dbu / $dbu}]]

write_db $::env(LAYOUT_DIR)/2_scan.odb
write_def $::env(LAYOUT_DIR)/2_scan.def
