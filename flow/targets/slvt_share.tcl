# SLVT share, block-wide

set target_name slvt_share
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl
source $script_dir/database.tcl

# The specification counts cells, not area: at most 28% SLVT block-wide
set max_slvt_pct [setting MAX_SLVT_PCT 28]

puts "$target_name: SLVT cells over all cells, taps, fill and decaps aside"
set tile_odb [input_file TILE_ODB build/xtc_tile/results/6_final.odb]
set top_odb [input_file TOP_ODB build/xtc_top/eco4/results/6_final.odb]

# Count one level's cells, SLVT cells and their areas
proc count_level {name path} {
  set block [load_block $path]
  set cells 0
  set slvt 0
  set area 0.0
  set slvt_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    set cell_area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $cell_area}]
    }
  }
  judge [expr {$cells > 0}] "$name: $cells cells found in $path"
  puts "  note  $name: $slvt SLVT cells, [format %.1f [percent $slvt $cells]]% by count and\
    [format %.1f [percent $slvt_area $area]]% of [format %.0f $area] um2 by area"
  return [list $cells $slvt $block]
}

# Count each level, then the block with every tile placed in the top
lassign [count_level xtc_tile $tile_odb] tile_cells tile_slvt
lassign [count_level xtc_top $top_odb] top_cells top_slvt top_block
set tiles [count_master $top_block xtc_tile]
judge [expr {$tiles > 0}] "xtc_top places $tiles instances of xtc_tile"
set cells [expr {$tiles * $tile_cells + $top_cells}]
set slvt [expr {$tiles * $tile_slvt + $top_slvt}]
set share [percent $slvt $cells]
judge [expr {$cells > 0 && $share <= $max_slvt_pct}] \
  "block ($tiles x xtc_tile + xtc_top): [format %.2f $share]% SLVT, $slvt of $cells cells (at most $max_slvt_pct%)"
finish
