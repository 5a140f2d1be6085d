source flow/settings.tcl

set def $::env(CHECK_DEF)
set target $::env(CHECK_TARGET_PCT)
set tolerance $::env(CHECK_TOLERANCE_PCT)

if {![file exists $def]} {
  puts "FAIL utilization: cannot run: $def is missing"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def

# AREAS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set sram_area 0.0
set cells 0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    incr srams
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$core_area <= 0 || $cells == 0} {
  puts "FAIL utilization: cannot run: $def holds no core or no cells"
  exit 1
}

# VERDICT
set dbu [$block getDbUnitsPerMicron]
set value [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
set figure [format "%.2f %% at the floorplan (%d cells %.0f um2, %d SRAMs %.0f um2, core %.0f um2), target %s +- %s %%" \
  $value $cells [expr {$cell_area / $dbu / $dbu}] $srams [expr {$sram_area / $dbu / $dbu}] \
  [expr {$core_area / $dbu / $dbu}] $target $tolerance]
if {abs($value - $target) <= $tolerance} {
  puts "PASS utilization: $figure"
  exit 0
}
puts "FAIL utilization: $figure"
exit 1
