# xtc_top detailed route, fill and supply connection of the ECO's database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_drt.tcl]
read_db $::env(RESULTS_DIR)/5_5_eco.odb

# Route every unrouted net in detail
eco_detailed_route eco

# Take out the routing blockages that eco.tcl put in along the tiles' edges or at the last markers
set block [ord::get_db_block]
set listed 0
set removed 0
if {[file exists $::env(RESULTS_DIR)/eco_blockages.txt]} {
  set handle [open $::env(RESULTS_DIR)/eco_blockages.txt]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} {
      continue
    }
    incr listed
    lassign $line layer x1 y1 x2 y2
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] == $x1 && [$box yMin] == $y1
          && [$box xMax] == $x2 && [$box yMax] == $y2} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  close $handle
}
if {$removed != $listed} {
  error "eco_route.tcl: $listed routing blockages listed, $removed found and taken out"
}
puts "eco_route.tcl: $removed routing blockages taken out"

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database, which the flow's final report extracts again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_route.tcl: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
