source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)

# The DEF is read, not the database, because the database's technology holds the placement
# estimate's resistances (2 ohm a via cut against the kit's 20), and the extraction takes them.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(LAYOUT_DIR)/final.def
set_thread_count $threads

# NOMINAL EXTRACTION
# The kit's own rules, as the sign-off takes them, and no metal fill, since the sign-off reads none.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $::env(HANDOFF_NOMINAL)
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file

# CORNERS
# The rules hold one model, so each corner is the nominal extraction with its capacitance unit
# scaled by the sign-off's factor for that corner. Resistance is not scaled.
foreach {corner scale} $rcx_capacitance_scale {
  set scaled $text
  if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled] != 1} {
    error "$nominal has no nominal capacitance unit"
  }
  set file [open $handoff/${top}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  puts "handoff: ${top}_$corner.spef, capacitance scaled by $scale"
}
file delete $nominal
