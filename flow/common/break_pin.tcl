# Scratch copy with one pin on the wrong edge

# Expects CHECK_ODB, BROKEN_ODB and BROKEN_PIN; moves the pin's shape to the east edge of the die.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(BROKEN_PIN)]
if {$bterm eq "NULL"} {
  error "break_pin.tcl: no port $::env(BROKEN_PIN)"
}
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set layer [$box getTechLayer]
    set y [$box yMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
  }
}
write_db $::env(BROKEN_ODB)
puts "break_pin.tcl: $::env(BROKEN_PIN) moved to the east edge in $::env(BROKEN_ODB)"
