source flow/settings.tcl
source flow/handoff_groups.tcl
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set faults {}

set report [open $::env(HANDOFF_REPORT) w]
set periods [lmap {clock period} [dict get $mode_periods $mode] {string cat "$clock $period ns"}]
puts $report "$corner corner, $mode mode ([join $periods {, }])"

# VIEWS
read_lef $tech_lef
read_lef $handoff/$top.lef
read_liberty $handoff/${top}_${mode}_$corner.lib
read_verilog $::env(HANDOFF_WRAPPER)
link_design chip_top
set instances [get_cells *]
if {[llength $instances] != 1 || [get_property [lindex $instances 0] ref_name] ne $top} {
  error "chip_top does not hold exactly one $top"
}

# PINS
# The wrapper's ports are the netlist's, and the LEF and the model must hold exactly these pins
# beside the supplies.
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set lef_pins {}
foreach term [[[ord::get_db] findMaster $top] getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$term getName]
  }
}
set lef_pins [lsort $lef_pins]
set model_pins [lsort [lmap pin [get_lib_pins ${top}_${mode}_$corner/$top/*] {get_name $pin}]]
foreach {view pins} [list LEF $lef_pins model $model_pins] {
  set missing {}
  foreach port $ports {
    if {$port ni $pins} {
      lappend missing $port
    }
  }
  set extra {}
  foreach pin $pins {
    if {$pin ni $ports} {
      lappend extra $pin
    }
  }
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    lappend faults "the $view lacks the ports {[lrange $missing 0 9]} and has the pins {[lrange $extra 0 9]} beyond them"
  }
}
puts $report [format "%d ports in the netlist, %d signal and clock pins in the LEF, %d pins in the model" \
  [llength $ports] [llength $lef_pins] [llength $model_pins]]

# CLOCKS
# The chip's tree is taken to be balanced to the model's clock tree path, so the registers on the
# far side of every port are clocked as late as the block's latest register.
set paths {}
foreach {clock period} [dict get $mode_periods $mode] {
  create_clock -name $clock -period $period [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
  with_output_to_variable latency {report_clock_latency -include_internal_latency -clock $clock -digits 4}
  if {![regexp {rise -> rise.*?\n\s*(\S+)\s+(\S+) latency\n} $latency -> early late]} {
    error "no clock tree path for $clock in the model: $latency"
  }
  create_clock -name ${clock}_outside -period $period
  set_clock_latency -source $late [get_clocks ${clock}_outside]
  lappend paths [format "%s %.3f to %.3f ns" $clock $early $late]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
puts $report "Clock tree paths in the model: [join $paths {, }]. The registers outside are clocked at the longer one."

# MODE
foreach {port value} [dict get $mode_cases $mode] {
  set_case_analysis $value [get_ports $port]
}

# PORT BUDGETS
set covered [concat [dict keys [dict get $mode_periods $mode]] [dict keys [dict get $mode_cases $mode]]]
foreach row $port_groups {
  lassign $row group direction clock func_budget shift_budget patterns
  set group_ports [get_ports $patterns]
  set budget [dict get [list func $func_budget shift $shift_budget] [dict get $mode_budgets $mode]]
  if {$budget eq "half"} {
    set budget [expr {0.5 * [dict get $mode_periods $mode $clock]}]
  }
  if {[string match bound:* $budget]} {
    set_max_delay [string range $budget 6 end] -from $group_ports
    set_false_path -hold -from $group_ports
  } elseif {$direction eq "in"} {
    set_input_delay -clock ${clock}_outside -max $budget $group_ports
    set_input_delay -clock ${clock}_outside -min 0.0 $group_ports
  } else {
    set_output_delay -clock ${clock}_outside -max $budget $group_ports
    set_output_delay -clock ${clock}_outside -min 0.0 $group_ports
    set_load 0.020 $group_ports
  }
  foreach port $group_ports {
    lappend covered [get_full_name $port]
  }
}
foreach port $ports {
  if {[llength [lsearch -all -exact $covered $port]] != 1} {
    error "$port is in no port group or in two"
  }
}

# TABLE
# Worst slack of each group through the model, beside the netlist's from its SPEF and SDC.
set netlist [dict create]
set file [open $::env(HANDOFF_TABLE)]
foreach line [split [string trim [read $file]] "\n"] {
  dict set netlist [lindex $line 0] [lrange $line 1 end]
}
close $file

proc slack_text {slack} {
  if {$slack eq ""} {
    return none
  }
  return [format "%+.3f" $slack]
}

puts $report ""
puts $report [format "%-16s %8s  %9s %9s  %9s %9s" Group Ports Setup Hold Setup Hold]
puts $report [format "%-16s %8s  %19s  %19s" "" timed "model, ns" "netlist, ns"]
foreach group [group_names] {
  lassign [group_timing $group max] setup setup_ports total
  lassign [group_timing $group min] hold hold_ports
  lassign [dict get $netlist $group] netlist_setup netlist_hold netlist_setup_ports netlist_hold_ports
  puts $report [format "%-16s %3d of %-3d %9s %9s  %9s %9s" $group [llength $setup_ports] $total \
    [slack_text $setup] [slack_text $hold] [slack_text $netlist_setup] [slack_text $netlist_hold]]
  foreach slack [list $setup $hold $netlist_setup $netlist_hold] {
    if {$slack eq "" || $slack < 0} {
      lappend faults "$group has no timed path or negative slack"
      break
    }
  }
  if {$setup_ports ne $netlist_setup_ports || $hold_ports ne $netlist_hold_ports} {
    lappend faults "$group: the model times other ports than the netlist"
  }
}
close $report
puts [exec cat $::env(HANDOFF_REPORT)]

if {[llength $faults] > 0} {
  error [join $faults "\n"]
}
