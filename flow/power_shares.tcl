source signoff/checks/power.tcl

# CELLS AT THE SHARE CORNER
# One line a cell: kind, name, master, internal, switching and leakage power, and the cells and
# ports that its outputs drive. A cell is of the clock network when an output carries a clock.
set corner [sta::find_corner $::env(CHECK_SHARE_CORNER)]
set cells {}
set registers {}
foreach cell [get_cells *] {
  set power [lrange [sta::instance_power $cell $corner] 0 2]
  if {[llength [get_pins -quiet -of_objects $cell]] == 0 && [tcl::mathop::+ {*}$power] == 0.0} {
    continue
  }
  set clock 0
  set loads {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend loads [get_full_name [get_cells -of_objects $load]]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend loads "port:[get_full_name $port]"
    }
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {$clock && [get_property $cell is_clock_gate]} {
    set kind clock_gate
  } elseif {$clock} {
    set kind clock_buffer
  } elseif {[get_property $cell is_sequential]} {
    set kind register
    lappend registers $cell
  } else {
    set kind logic
  }
  set loads [lsort -unique $loads]
  lappend cells [join [list $kind [get_full_name $cell] [get_property $cell ref_name] {*}$power [join $loads " "]] "\t"]
}

# REGISTER CLOCK PINS
# Every other pin of a register is held still at its own duty, so the register's internal power
# that remains is its clock pin's. The duty is kept because the clock pin's energy depends on the
# state of the data, scan and reset pins and of the output. All duties are read before the first
# change, since each change has the activities propagated again at the next read.
set held {}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      continue
    }
    dict lappend held [lindex [get_property $pin activity] 1] $pin
  }
}
set count 0
dict for {duty pins} $held {
  set_power_activity -pins $pins -activity 0 -duty $duty
  incr count [llength $pins]
}
set clock_pins {}
foreach cell $registers {
  lappend clock_pins [join [list [get_full_name $cell] {*}[lrange [sta::instance_power $cell $corner] 0 2]] "\t"]
}
puts "POWER shares cells [llength $cells] registers [llength $registers] pins held $count"

set table [open $::env(CHECK_SHARES) w]
puts $table "# cells"
puts $table [join $cells "\n"]
puts $table "# clock pins"
puts $table [join $clock_pins "\n"]
close $table
