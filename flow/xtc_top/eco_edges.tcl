# xtc_top routing blockages along the tiles' east and west edges, for an ECO's detailed route

# Put an M2 routing blockage 0.1 um wide outside the whole east and west edge of every tile, write each box
# to the open file HANDLE as "layer x1 y1 x2 y2" (database units) for eco_route.tcl to take out after the
# route, and return the count. Every route of the top has left M2 wire ends 10 to 13 nm outside a tile's
# edge against the abstract's M2 blockage over the tile. Blockages at the last route's markers took those
# away, and the next route (xtc_top_eco_8) left five new ones, four on the same east edges and one outside
# a west edge (runs/xtc_top_eco_8.rst), so the strips now run both edges' whole height. M2 has no tile pin, and no M2
# wire crosses into a tile, so the strip takes no track that a route could use.
proc eco_edge_blockages {handle} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M2]
  set width [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xtc_tile"} {
      continue
    }
    set bbox [$inst getBBox]
    foreach box [list [list [expr {[$bbox xMin] - $width}] [$bbox yMin] [$bbox xMin] [$bbox yMax]] \
        [list [$bbox xMax] [$bbox yMin] [expr {[$bbox xMax] + $width}] [$bbox yMax]]] {
      odb::dbObstruction_create $block $layer {*}$box
      puts $handle "M2 $box"
      incr count
    }
  }
  if {!$count} {
    error "eco_edges.tcl: no tile found"
  }
  return $count
}
