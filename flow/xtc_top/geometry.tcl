# xtc_top floorplan geometry

# Snap grid
# Sizes are in microns from the die's lower left corner. Macro corners snap
# to 0.432 um in x and 2.16 um in y, where the top's tracks on M1 to M5 and
# its rows repeat, so the tiles' pins land on the top's tracks.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set snap_x 0.432
set snap_y 2.16

# Macro outlines
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster xtc_tile]
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Tile count
# Each lane fills two rows, the first row taking the odd pair if any.
set tile_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    incr tile_count
  }
}
set pairs [expr {$tile_count / 2}]
set first_row_pairs [expr {($pairs + 1) / 2}]

# West strip
# Two SRAM columns face a central channel that holds the row buffer and
# window logic. The gap at the die edge takes the sample and state inputs
# up to M5 before they cross the west column, and the gap at the array holds
# the issue registers of the middle tile rows.
set edge_gap 3.024
set sram_channel 18.144
set sram_array_gap 6.048
set sram_spacing 4.32
set sram_west_x $edge_gap
set sram_east_x [snap [expr {$sram_west_x + $sram_width + $sram_channel}] $snap_x]
set array_x [snap [expr {$sram_east_x + $sram_width + $sram_array_gap}] $snap_x]

# Tile array
# Plain channels of at most 10 um, the widest that keeps the tile pitch on
# the snap grid. The channels between columns hold the OR merges of each
# row's results.
set channel_limit 10.0
set pitch_x [expr {floor(($tile_width + $channel_limit) / $snap_x + 1e-6) * $snap_x}]
set pitch_y [expr {floor(($tile_height + $channel_limit) / $snap_y + 1e-6) * $snap_y}]
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]
set array_width [expr {($first_row_pairs - 1) * $pitch_x + $tile_width}]
set array_height [expr {3 * $pitch_y + $tile_height}]

# South strip
# Register file, clock and reset entry and the scan ports
set south_height 12.96
set array_y $south_height

# East strip
# Row merges, skid buffers and output registers
set east_width 24.192
set north_margin 2.16

# Die and core
set die_width [snap [expr {$array_x + $array_width + $east_width}] $snap_x]
set die_height [snap [expr {$array_y + $array_height + $north_margin}] $snap_y]
set core_margin_x 1.08
set core_margin_y 1.08

# SRAM columns
# Three macros a column, centred on the tile array
set sram_stack [expr {3 * $sram_height + 2 * $sram_spacing}]
set sram_y [snap [expr {$array_y + ($array_height - $sram_stack) / 2}] $snap_y]
set sram_pitch_y [snap [expr {$sram_height + $sram_spacing}] $snap_y]

# Bumps
# A checkerboard of VDD and VSS bumps 25 um apart, so each rail has a bump
# every 50 um along rows and columns. The array covers the tiles and the
# east strip. The west strip has its own column over the SRAMs' central
# channel.
set bump_pitch 25.0
set bump_pad 16.0
set bump_rows {}
for {set y [expr {$bump_pitch / 2}]} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
  lappend bump_rows $y
}
set bump_columns {}
for {set x [expr {$array_x + $bump_pitch / 2}]} {$x + $bump_pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
  lappend bump_columns $x
}
set bump_west_column [expr {($sram_west_x + $sram_east_x + $sram_width) / 2}]
