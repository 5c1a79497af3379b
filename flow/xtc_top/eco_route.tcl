# xtc_top detailed route, fill and supply connection of the ECO's database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_drt.tcl]
read_db $::env(RESULTS_DIR)/5_5_eco.odb

# Route every unrouted net in detail
eco_detailed_route eco

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database, which the flow's final report extracts again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_route.tcl: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
