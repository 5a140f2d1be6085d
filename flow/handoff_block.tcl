source flow/settings.tcl
source flow/handoff_groups.tcl
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set faults {}
set report [open $::env(HANDOFF_REPORT) w]

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_verilog $handoff/$top.v
link_design $top
set_thread_count $threads

# PARASITICS
set spef $handoff/${top}_$corner.spef
read_spef $spef
set file [open $spef]
set spef_nets 0
while {[gets $file line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr spef_nets
  }
}
close $file
set nets [llength [get_nets *]]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation \
      -> unannotated drivers partial]} {
  error "no annotation counts in the report: $annotation"
}

# An input port that nothing reads has no wire, and the extraction writes no net for it. Every
# other driver must have its parasitics.
set unread {}
set bare {}
foreach driver $drivers {
  set net [get_nets -quiet $driver]
  if {[llength [get_ports -quiet $driver]] == 1 && [llength $net] == 1
      && [llength [get_pins -quiet -of_objects $net]] == 0} {
    lappend unread $driver
  } else {
    lappend bare $driver
  }
}
if {[llength $unread] + [llength $bare] != $unannotated} {
  error "the report lists [expr {[llength $unread] + [llength $bare]}] of $unannotated unannotated drivers"
}
set counts "%d nets, %d in the SPEF, %d drivers without parasitics (%d unread ports), %d in part"
puts $report [format "%s SPEF on the netlist, $counts" $corner $nets $spef_nets $unannotated [llength $unread] $partial]
if {$nets - [llength $unread] != $spef_nets || [llength $bare] > 0 || $partial > 0} {
  lappend faults "the SPEF does not annotate every net of the netlist that has a load: [lrange $bare 0 4]"
}

# CONSTRAINTS
# The hand-off SDC must read in a session that has nothing else loaded, so it may source nothing.
set sdc $handoff/${top}_${mode}_$corner.sdc
set file [open $sdc]
set text [read $file]
close $file
set sourced [regexp -all -line {^\s*source\s} $text]
set commands [regexp -all -line {^[a-z_]+ } $text]
if {$sourced > 0} {
  lappend faults "$sdc sources $sourced other files"
}
read_sdc $sdc
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set periods {}
if {$clocks ne {clk_dmap hclk}} {
  lappend faults "$sdc defines the clocks {$clocks}"
} else {
  foreach {clock period} [dict get $mode_periods $mode] {
    set written [get_property [get_clocks $clock] period]
    if {abs($written - $period) > 1e-4} {
      lappend faults "$sdc has $clock at $written ns, not the $mode period of $period ns"
    }
    lappend periods [format "%s %g ns" $clock $written]
  }
}
puts $report [format "%s SDC on the netlist at %s, %d commands, %d source commands, clocks %s" \
  $mode $corner $commands $sourced [join $periods ", "]]

# PORT GROUPS
# Slack and timed ports of each group from the netlist, for the model's table to set beside its own.
set table [open $::env(HANDOFF_TABLE) w]
foreach group [group_names] {
  lassign [group_timing $group max] setup setup_ports total
  lassign [group_timing $group min] hold hold_ports
  puts $table [list $group $setup $hold $setup_ports $hold_ports $total]
}
close $table

close $report
puts [exec cat $::env(HANDOFF_REPORT)]
if {[llength $faults] > 0} {
  error [join $faults "\n"]
}
