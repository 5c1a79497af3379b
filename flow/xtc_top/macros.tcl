# xtc_top macro placement

source [file join [file dirname [info script]] geometry.tcl]

# Place the tiles
# Tile pair i holds tiles 2i (lane 0) and 2i+1 (lane 1). Lane 0 fills rows
# 0 and 1 and lane 1 rows 2 and 3 from west to east, as the lanes' row
# registers in the west strip and the row merges in the east strip expect.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "xtc_tile"} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "xtc_top: no tile index in [$inst getName]"
  }
  set lane [expr {$index % 2}]
  set pair [expr {$index / 2}]
  set upper [expr {$pair >= $first_row_pairs}]
  set row [expr {2 * $lane + $upper}]
  set column [expr {$pair - $upper * $first_row_pairs}]
  set x [expr {$array_x + $column * $pitch_x}]
  set y [expr {$array_y + $row * $pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  incr placed
}
puts "xtc_top: placed $placed tiles"

# Place the SRAMs
# Bank 0 forms the west column, mirrored so that its pins face the central
# channel, and bank 1 the east column. Slices go from south to north.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {bank(\d+)_sram(\d+)} [$inst getName] -> bank slice]} {
    error "xtc_top: no bank and slice in [$inst getName]"
  }
  set y [expr {$sram_y + $slice * $sram_pitch_y}]
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -location [list $sram_west_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $sram_east_x $y] -orientation R0
  }
  incr placed
}
puts "xtc_top: placed $placed SRAMs"
