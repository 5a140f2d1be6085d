# RELEASE 1.2 PINS
# The block replaces release 1.2 in place, so every signal pin goes back to its position, layer and
# size in release 1.2's routed DEF, which the pin check also compares against.
set block [ord::get_db_block]
set reference [open $pin_reference]
set placed 0
foreach line [split [read $reference] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] name direction use side layer x1 y1 x2 y2
  if {$use ne "SIGNAL"} {
    continue
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "reference pin $name is not a port of the netlist"
  }
  place_pin -pin_name $name -layer $layer -placed_status \
    -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
}
close $reference

set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$placed != $ports} {
  error "$placed reference pins placed for $ports signal ports"
}
puts "pins: $placed signal pins placed as in release 1.2"
