# Reads the given SPEF, else extracts a routed layout, else estimates from placement. Returns the source.
proc load_parasitics {spef scratch} {
  if {$spef ne ""} {
    read_spef $spef
    return "extracted"
  }
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $scratch
    read_spef $scratch
    return "extracted"
  }
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
  return "placement estimate"
}
