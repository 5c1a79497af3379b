# Tile utilization

set target_name tile_utilization
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl
source $script_dir/database.tcl

# The specification's starting utilization of the tile, 62%, given to the
# whole percent, so the floorplan must land within half a percent of it.
# The outline never grows, so the final design fills at least as much.
set start_pct [setting START_UTILIZATION_PCT 62]
set start_tolerance 0.5

puts "$target_name: standard-cell area, taps included and fill and decaps aside, over the core"
set floorplan_odb [input_file TILE_FLOORPLAN_ODB build/xtc_tile/results/2_floorplan.odb]
set final_odb [input_file TILE_ODB build/xtc_tile/results/6_final.odb]

# Measure the standard-cell utilization of the core
proc utilization {name path} {
  set block [load_block $path]
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([is_physical $master] && [$master getType] ne "CORE_WELLTAP")} {
      continue
    }
    incr cells
    set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  judge [expr {$cells > 0 && $core_area > 0}] "$name: $cells cells in a core of [format %.1f $core_area] um2"
  puts "  note  $name: [format %.1f $area] um2 of cells in [format %.3f [microns $block [$core dx]]] x\
    [format %.3f [microns $block [$core dy]]] um"
  return [list [percent $area $core_area] $core_area]
}

# Judge the start, the final design and the outline between them
lassign [utilization floorplan $floorplan_odb] start start_core
lassign [utilization final $final_odb] final final_core
judge [expr {abs($start - $start_pct) <= $start_tolerance}] \
  "starting utilization [format %.2f $start]% (the specification's $start_pct%, within $start_tolerance)"
judge [expr {$final >= $start_pct}] "final utilization [format %.2f $final]% (at least $start_pct%)"
judge [expr {abs($final_core - $start_core) < 1e-6}] \
  "final core [format %.1f $final_core] um2 (the floorplan's [format %.1f $start_core] um2)"
finish
