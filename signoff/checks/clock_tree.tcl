source flow/settings.tcl
source signoff/checks/parasitics.tcl

proc verdict {passed figure} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] clock_tree: $figure"
  exit [expr {$passed ? 0 : 1}]
}

set layout $::env(CHECK_LAYOUT)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set max_skew $::env(CHECK_MAX_SKEW_NS)
set max_insertion $::env(CHECK_MAX_INSERTION_NS)
if {![file exists $layout]} {
  verdict 0 "cannot run: $layout is missing, the clock tree has not been built"
}

# SLOW CORNER
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
read_sdc $::env(CHECK_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
set source [load_parasitics $spef $::env(CHECK_SCRATCH)/clock_tree.spef]

# INSERTION DELAY
set block [ord::get_db_block]
set figures {}
set passed 1
foreach clock {clk_dmap hclk} {
  set flops {}
  set srams {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      verdict 0 "cannot run: no clock arrives at [get_full_name $pin]"
    }
    set arrival [expr {[$path arrival] * 1e9}]
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      lappend srams [list $arrival [get_full_name $pin]]
    } else {
      lappend flops [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $flops] == 0} {
    verdict 0 "cannot run: $clock reaches no register"
  }
  set flops [lsort -real -index 0 $flops]
  lassign [lindex $flops 0] early early_pin
  lassign [lindex $flops end] late late_pin
  set skew [expr {$late - $early}]
  puts [format "%s: %d registers, insertion %.3f (%s) to %.3f ns (%s), skew %.3f ns" \
    $clock [llength $flops] $early $early_pin $late $late_pin $skew]
  set figure [format "%s insertion %.3f to %.3f ns, skew %.3f ns" $clock $early $late $skew]
  if {[llength $srams] > 0} {
    set srams [lsort -real -index 0 $srams]
    set figure [format "%s (SRAMs %.3f to %.3f)" $figure [lindex $srams 0 0] [lindex $srams end 0]]
  }
  lappend figures $figure
  if {$skew > $max_skew || $late > $max_insertion} {
    set passed 0
  }
}

verdict $passed "[join $figures {; }] at slow with $source parasitics, bounds skew $max_skew ns and insertion $max_insertion ns"
