# xtc_top ECO: lift the new nets' guides off the tiles' blocked layers

# The incremental global route gives a changed net its guide among the kept wires, and in
# xtc_top_eco_12 it ran 26 such nets straight over a tile on M2 or M4, which the tile's abstract
# blocks: result_record[3705] crossed g_tile[3] on M2 for 76 um, and the detailed route left 208
# shorts along it. Over a tile only M6 (horizontal) and M7 (vertical) are free. This moves each such
# run of a guide to M6 or M7, widens it by ECO_LIFT_SPREAD gcells on each side so that the router
# finds free tracks among the kept wires, and puts a stack of via guides from the run's old layer to
# its new one wherever another piece of the net's guide touches the run.

# Count the guide runs of NETS on the blocked layers that reach over a tile by more than two gcells
proc eco_tile_runs {nets tiles gcell top_blocked} {
  set runs {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] > $top_blocked || [$guide getViaLayer] ne $layer} {
        continue
      }
      set box [$guide getBox]
      foreach tile $tiles {
        set width [expr {min([$box xMax], [$tile xMax]) - max([$box xMin], [$tile xMin])}]
        set height [expr {min([$box yMax], [$tile yMax]) - max([$box yMin], [$tile yMin])}]
        if {$width > 0 && $height > 0 && max($width, $height) > 2 * $gcell} {
          lappend runs [list $net $guide]
          break
        }
      }
    }
  }
  return $runs
}

# Lift the runs over the tiles of NETS, the nets that the detailed route takes, and widen the
# other runs of those nets by as much; returns the count of runs lifted
proc eco_lift_guides {nets spread} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xtc_tile"} {
      lappend tiles [$inst getBBox]
    }
  }
  set grid_x [[$block getGCellGrid] getGridX]
  set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set free_h [$tech findLayer M6]
  set free_v [$tech findLayer M7]
  set top_blocked 5
  set runs [eco_tile_runs $nets $tiles $gcell $top_blocked]
  set lifted_nets [dict create]
  foreach run $runs {
    lassign $run net guide
    set box [$guide getBox]
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    set horizontal [expr {[$box dx] > [$box dy]}]
    set target [expr {$horizontal ? $free_h : $free_v}]
    # Widen the run across its direction, within the die
    set die [$block getDieArea]
    set pad [expr {$spread * $gcell}]
    if {$horizontal} {
      set wide [odb::Rect x [$box xMin] [expr {max([$die yMin], [$box yMin] - $pad)}] \
        [$box xMax] [expr {min([$die yMax], [$box yMax] + $pad)}]]
    } else {
      set wide [odb::Rect x [expr {max([$die xMin], [$box xMin] - $pad)}] [$box yMin] \
        [expr {min([$die xMax], [$box xMax] + $pad)}] [$box yMax]]
    }
    # Find where the rest of the net's guide touches the run, before the run goes
    set joins {}
    foreach other [$net getGuides] {
      if {$other eq $guide} {
        continue
      }
      set obox [$other getBox]
      set x1 [expr {max([$box xMin], [$obox xMin])}]
      set y1 [expr {max([$box yMin], [$obox yMin])}]
      set x2 [expr {min([$box xMax], [$obox xMax])}]
      set y2 [expr {min([$box yMax], [$obox yMax])}]
      if {$x1 < $x2 && $y1 < $y2} {
        lappend joins [list $x1 $y1 $x2 $y2]
      }
    }
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $target $target $wide 0
    # Stack via guides from the old layer to the new one at each join
    foreach join [lsort -unique $joins] {
      lassign $join x1 y1 x2 y2
      for {set via_level $level} {$via_level < [$target getRoutingLevel]} {incr via_level} {
        odb::dbGuide_create $net [$tech findRoutingLayer $via_level] [$tech findRoutingLayer [expr {$via_level + 1}]] \
          [odb::Rect x $x1 $y1 $x2 $y2] 0
      }
    }
    dict set lifted_nets [$net getName] 1
  }
  # Check that no run of the routed nets is left over a tile on a blocked layer
  set left [llength [eco_tile_runs $nets $tiles $gcell $top_blocked]]
  if {$left} {
    error "eco_guides.tcl: $left guide runs still over a tile on M1 to M$top_blocked after the lift"
  }
  puts "eco_guides.tcl: [llength $runs] guide runs of [dict size $lifted_nets] nets lifted off the tiles to M6 and M7, widened by $spread gcells"

  # Widen the other runs of the routed nets: a run one gcell wide among the kept wires left the
  # router no free track (net23046 on M7 in xtc_top_eco_12, 131 markers)
  set widened 0
  set die [$block getDieArea]
  set pad [expr {$spread * $gcell}]
  foreach net $nets {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      if {[$guide getViaLayer] ne $layer || max([$box dx], [$box dy]) <= 2 * $gcell
          || min([$box dx], [$box dy]) > $gcell} {
        continue
      }
      if {[$box dx] > [$box dy]} {
        set wide [odb::Rect x [$box xMin] [expr {max([$die yMin], [$box yMin] - $pad)}] \
          [$box xMax] [expr {min([$die yMax], [$box yMax] + $pad)}]]
      } else {
        set wide [odb::Rect x [expr {max([$die xMin], [$box xMin] - $pad)}] [$box yMin] \
          [expr {min([$die xMax], [$box xMax] + $pad)}] [$box yMax]]
      }
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $layer $layer $wide 0
      incr widened
    }
  }
  puts "eco_guides.tcl: $widened other guide runs of the routed nets widened by $spread gcells"
  return [llength $runs]
}
