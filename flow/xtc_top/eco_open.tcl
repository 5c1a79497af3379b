# xtc_top check that the ECO's route left no signal net open

# Every signal net of two pins or more needs a wire. The detailed router leaves a net without a global
# route open, with no error (runs/xtc_top_eco_4.rst: 129 clock pad nets), and only sign-off saw it.
read_db $::env(OPEN_ODB)
set block [ord::get_db_block]
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "eco_open.tcl: [llength $open] signal nets open in $::env(OPEN_ODB): [lrange $open 0 9]"
}
puts "eco_open.tcl: no signal net open in $::env(OPEN_ODB)"
