source flow/settings.tcl
set corner $::env(INSERTION_CORNER)
set layout $::env(INSERTION_LAYOUT)
set report_path $::env(INSERTION_REPORT)
if {$corner ni {slow fast}} {
  error "INSERTION_CORNER is $corner, not slow or fast"
}
if {![file exists $layout]} {
  error "$layout is missing"
}

# ONE CORNER
# Only this corner's libraries are read, because with both corners loaded the latencies mix.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set_thread_count $threads

# The DEF is read, not the database, because the database's technology holds the placement
# estimate's resistances (2 ohm a via cut against the kit's 20), and the extraction takes them.
read_def $layout
set block [ord::get_db_block]

# PARASITICS
# A layout without routing would give latencies without wires.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
}
if {$routed == 0} {
  error "$layout holds no routed nets"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(INSERTION_SPEF)
read_spef $::env(INSERTION_SPEF)

# CONSTRAINTS
# The derates are removed so that the figures are nominal delays, which the chip's own derates
# then apply to.
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# LATENCY AT THE SINKS
set rows {}
set extremes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups [dict create registers {} srams {}]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "no $name edge arrives at [get_full_name $pin]"
    }
    set arrival [expr {[$path arrival] * 1e9}]
    set inst [$block findInst [get_full_name [$pin instance]]]
    set group [expr {[[$inst getMaster] isBlock] ? "srams" : "registers"}]
    dict lappend groups $group [list $arrival [get_full_name $pin]]
  }
  if {[llength [dict get $groups registers]] == 0} {
    error "$name reaches no register"
  }

  dict for {group sinks} $groups {
    if {[llength $sinks] == 0} {
      continue
    }
    set sinks [lsort -real -index 0 $sinks]
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [lindex $sink 0]}]
    }
    lassign [lindex $sinks 0] low low_pin
    lassign [lindex $sinks end] high high_pin
    lappend rows [format "%-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $name $group [llength $sinks] \
      $low [expr {$total / [llength $sinks]}] $high [expr {$high - $low}]]
    lappend extremes [format "%-9s %-9s earliest %8.3f  %s" $name $group $low $low_pin]
    lappend extremes [format "%-9s %-9s latest   %8.3f  %s" $name $group $high $high_pin]
  }
}

# REPORT
set libraries [lmap lib [set ${corner}_libs] {file tail $lib}]
set report [open $report_path w]
puts $report "Clock insertion delay from the clock pin to the rising edge at each sink, in ns"
puts $report "corner $corner: [join $libraries {, }]"
puts $report "layout $layout, nominal extraction, no derates, propagated clocks"
puts $report ""
puts $report [format "%-9s %-9s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]
puts $report [join $rows "\n"]
puts $report ""
puts $report [join $extremes "\n"]
close $report
puts [exec cat $report_path]
