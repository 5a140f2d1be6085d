source flow/settings.tcl
set corner $::env(PATHS_CORNER)
set side $::env(PATHS_SIDE)
set count $::env(PATHS_COUNT)
set layout $::env(PATHS_LAYOUT)
set spef $::env(PATHS_SPEF)
set sdc $::env(PATHS_SDC)
if {$corner ni {slow fast}} {
  error "PATHS_CORNER is $corner, not slow or fast"
}
if {$side ni {max min}} {
  error "PATHS_SIDE is $side, not max or min"
}
foreach input [list $layout $spef $sdc] {
  if {![file exists $input]} {
    error "$input is missing"
  }
}

# ONE CORNER
# Only this corner is loaded, because with both the fast corner gets slow delays.
set corner_libs [set ${corner}_libs]
set cell_lib [lindex $corner_libs 0]
set sram_lib [lindex $corner_libs 1]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
set_thread_count $threads
read_def $layout

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the SDC. The port budgets ask for clock arrivals, after which the
# timer keeps each net's reduced model, and a later set_load would not reach it.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# ANNOTATION
# A driver without parasitics fails the run unless its net has no load, as on the unread AHB inputs.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+ (partially )?unannotated drivers} $text] != 2} {
  error "cannot read report_parasitic_annotation"
}
regexp {Found (\d+) partially unannotated drivers} $text -> partial
if {$partial > 0} {
  error "$partial drivers are partly annotated"
}
set block [ord::get_db_block]
set unloaded 0
foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*)\nFound} $text] 1] "\n"] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq ""} {
    continue
  }
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [$block findITerm $name]
  }
  if {$term eq "NULL"} {
    error "unannotated driver $name is not in the layout"
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "net [$net getName] has no parasitics"
  }
  incr unloaded
}
regexp {Found (\d+) unannotated drivers} $text -> listed
if {$unloaded != $listed} {
  error "read $unloaded of $listed unannotated drivers"
}

# PATHS
# Each endpoint once, with twice the paths of each group asked for, so that endpoints seen in two
# groups still leave enough.
set table [open $::env(PATHS_TABLE) w]
puts $table [join [list layout $layout] \t]
puts $table [join [list spef $spef] \t]
puts $table [join [list sdc $sdc] \t]
puts $table [join [list period [get_property [get_clocks clk_dmap] period]] \t]
puts $table [join [list worst [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]] \t]
puts $table [join [list unloaded $unloaded] \t]
# A part of the design, by its cells' names, takes only the paths that start or end there.
set part {}
set part_name {}
foreach {variable option} {PATHS_FROM -from PATHS_TO -to} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set cells [get_cells $::env($variable)]
    if {[llength $cells] == 0} {
      error "$variable $::env($variable) names no cell"
    }
    lappend part $option $cells
    lappend part_name "[string range $option 1 end] $::env($variable)"
  }
}
puts $table [join [list part [expr {[llength $part] ? [join $part_name ", "] : "none"}]] \t]
report_checks {*}$part -path_delay $side -group_path_count [expr {2 * $count}] -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -format full_clock_expanded -fields {input_pins} -digits 6 \
  > $::env(PATHS_REPORT)
set file [open $::env(PATHS_REPORT)]
set report [read $file]
close $file

# Cells in the data path, and how many of them are neither buffers nor inverters.
proc count_cells {cells} {
  set logic 0
  foreach cell $cells {
    set view [lindex [get_lib_cells $cell] 0]
    if {$view eq ""} {
      error "no library cell $cell"
    }
    if {![$view is_buffer] && ![$view is_inverter]} {
      incr logic
    }
  }
  return [list [llength $cells] $logic]
}

proc instance_of {pin} {
  set slash [string last / $pin]
  return [expr {$slash < 0 ? "" : [string range $pin 0 [expr {$slash - 1}]]}]
}

# REPORT
# Every line of a path must be one of these or a pin, so that a report of another form stops the run.
set known_lines {
  {^clock \S+ \((rise|fall) edge\)$}
  {^clock source latency$}
  {^clock network delay \((propagated|ideal)\)$}
  {^(input|output) external delay$}
  {^data (arrival|required) time$}
  {^clock uncertainty$}
  {^clock reconvergence pessimism$}
  {^(library|clock gating) (setup|hold|recovery|removal) time$}
  {^(max|min)_delay$}
}
set ends {}
set starts [lmap match [regexp -all -inline -indices {Startpoint: } $report] {lindex $match 0}]
if {[llength $starts] == 0} {
  error "no paths in $::env(PATHS_REPORT)"
}
foreach start $starts stop [concat [lrange $starts 1 end] [string length $report]] {
  set text [string range $report $start [expr {$stop - 1}]]
  if {![regexp {Startpoint: (\S+)\s+\(([^)]*)\)} $text -> start_name start_kind]} {
    error "no startpoint in a path of the report"
  }
  if {![regexp {Endpoint: (\S+)\s+\(([^)]*)\)} $text -> end_name end_kind]} {
    error "no endpoint in a path of the report"
  }
  set section launch
  set launch_edge ""
  set capture_edge ""
  set launch_pins {}
  set capture_pins {}
  set check ""
  set crpr 0.0
  set slack ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(Startpoint|Endpoint|Path Group|Path Type):|^\(|^-+$|^Delay\s+Time\s+Description$} $line]} {
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)$} $line -> incr time edge pin cell]} {
      lappend ${section}_pins [list $pin $cell $incr $time]
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      break
    }
    if {![regexp {^(?:(-?[0-9.]+)\s+)?(-?[0-9.]+)\s+(?:[\^v]\s+)?(.+)$} $line -> incr time label]} {
      error "unparsed line in the path to $end_name: $line"
    }
    set matched 0
    foreach pattern $known_lines {
      incr matched [regexp $pattern $label]
    }
    if {!$matched} {
      error "unparsed line in the path to $end_name: $line"
    }
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $label]} {
      set ${section}_edge $time
    } elseif {$label eq "data arrival time"} {
      set section capture
    } elseif {$label eq "clock reconvergence pessimism"} {
      set crpr $incr
    } elseif {$label eq "output external delay"} {
      set check output
    } else {
      regexp {(setup|hold|recovery|removal) time$} $label -> check
    }
  }
  if {$slack eq "" || $check eq ""} {
    error "no slack or no check in the path to $end_name"
  }

  # Data path, from the port or from the launching register's clock pin.
  set port_start [string match "input port*" $start_kind]
  set first -1
  for {set index 0} {$index < [llength $launch_pins]} {incr index} {
    set pin [lindex $launch_pins $index 0]
    if {$port_start ? $pin eq $start_name : [instance_of $pin] eq $start_name} {
      set first $index
      break
    }
  }
  if {$first < 0} {
    error "the path to $end_name never reaches its startpoint $start_name"
  }
  set data [lrange $launch_pins $first end]
  set end_pin [lindex $data end 0]
  if {$end_pin ne $end_name && [instance_of $end_pin] ne $end_name} {
    error "the path to $end_name ends at $end_pin"
  }
  if {$end_pin in $ends} {
    continue
  }
  lappend ends $end_pin
  set data_delay [expr {[lindex $data end 3] - [lindex $data 0 3]}]
  set wire_delay 0.0
  set cells {}
  set start_pin [expr {$port_start ? $start_name : [lindex $data 1 0]}]
  for {set index 1} {$index < [llength $data]} {incr index} {
    lassign [lindex $data $index] pin cell incr
    set instance [instance_of $pin]
    if {$instance ne "" && $instance eq [instance_of [lindex $data $index-1 0]]} {
      if {$index > 1 || $port_start} {
        lappend cells $cell
      }
    } else {
      set wire_delay [expr {$wire_delay + $incr}]
    }
  }
  lassign [count_cells $cells] depth logic

  # Clock arrivals at the two registers, without the edge times. A port has none.
  if {$launch_edge eq "" || $capture_edge eq ""} {
    error "no clock edge in the path to $end_name"
  }
  set launch port
  if {!$port_start} {
    set launch [format %.6f [expr {[lindex $data 0 3] - $launch_edge}]]
  }
  set capture port
  if {![string match "output port*" $end_kind]} {
    set capture ""
    foreach entry $capture_pins {
      if {[instance_of [lindex $entry 0]] eq [instance_of $end_pin]} {
        set capture [format %.6f [expr {[lindex $entry 3] - $capture_edge}]]
      }
    }
    if {$capture eq ""} {
      error "no capture clock pin in the path to $end_name"
    }
  }
  puts $table [join [list path $slack $check $start_pin $end_pin $depth $logic \
    [format %.6f $data_delay] [format %.6f $wire_delay] $launch $capture [format %.6f [expr {abs($crpr)}]]] \t]
  if {[llength $ends] == $count} {
    break
  }
}
close $table
if {[llength $ends] < $count} {
  error "only [llength $ends] endpoints found, $count asked for"
}
