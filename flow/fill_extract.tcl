source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FILL_LAYOUT)
set_thread_count $threads

# FILL AS GROUNDED METAL
# The extraction reads no fill shapes, so the metal fill goes in as the wires of one grounded special
# net, which the extraction takes as context. Grounded fill couples more than floating fill, so the
# figures bound the fill's effect from above.
if {$::env(FILL_SHAPES) ne ""} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [odb::dbNet_create $block FILL]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set file [open $::env(FILL_SHAPES)]
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "fill layer $name is not in the technology"
    }
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
    incr count
  }
  close $file
  if {$count == 0} {
    error "no fill shapes in $::env(FILL_SHAPES)"
  }
  puts "fill_extract: $count fill shapes"
}

# The kit's own rules, as the sign-off takes them. They hold one nominal model, which the corners
# scale afterwards.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(FILL_SPEF)
