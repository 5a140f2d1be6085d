# PORT GROUPS
# Each row is a group, its direction, clock, budget in ns in func and in shift, and its ports. Both
# func grades share the func budgets. A budget of half is half the clock period. The datapath reset
# has no budget in func, because it is bounded from the port to its synchronizer, and the row gives
# that bound as bound:7.0.
set port_groups {
  {{cell stream in}  in  clk_dmap 3.5       20.0 {cell_valid cell_first cell_data[*]}}
  {{cell stream out} out clk_dmap 3.5       20.0 {cell_ready}}
  {{prior write in}  in  clk_dmap 4.3       20.0 {prior_valid prior_last prior_addr[*] prior_data[*]}}
  {{prior write out} out clk_dmap 4.3       20.0 {prior_ready}}
  {{llr in}          in  clk_dmap 4.3       20.0 {llr_ready}}
  {{llr out}         out clk_dmap 4.3       20.0 {llr_valid llr_last llr_final llr_data[*]}}
  {{AHB in}          in  hclk     8.0       20.0 {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}}
  {{AHB out}         out hclk     8.0       20.0 {hrdata[*] hreadyout hresp irq}}
  {{scan in}         in  clk_dmap half      half {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}}
  {{scan in}         in  hclk     half      half {scan_in[7]}}
  {{scan out}        out clk_dmap half      half {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}}
  {{scan out}        out hclk     half      half {scan_out[7]}}
  {{resets}          in  hclk     8.0       20.0 {hresetn}}
  {{resets}          in  clk_dmap bound:7.0 20.0 {dmap_rst_n}}
}

# MODES
# Each mode's clock periods, case values and column of budgets.
set mode_periods {
  func_140 {clk_dmap 7.142 hclk 20.0}
  func_115 {clk_dmap 8.695 hclk 20.0}
  shift    {clk_dmap 40.0 hclk 40.0}
}
set mode_cases {
  func_140 {scan_en 0 scan_mode 0}
  func_115 {scan_en 0 scan_mode 0}
  shift    {scan_en 1 scan_mode 1}
}
set mode_budgets {func_140 func func_115 func shift shift}

proc group_names {} {
  set names {}
  foreach row $::port_groups {
    set name [lindex $row 0]
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# Worst slack in ns over a group's ports, and the ports that have a timed path, on one side.
proc group_timing {group side} {
  set worst ""
  set timed {}
  set total 0
  foreach row $::port_groups {
    lassign $row name direction clock func_budget shift_budget patterns
    if {$name ne $group} {
      continue
    }
    foreach port [get_ports $patterns] {
      incr total
      if {$direction eq "in"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      if {[llength $ends] == 0} {
        continue
      }
      lappend timed [get_full_name $port]
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return [list $worst [lsort $timed] $total]
}
