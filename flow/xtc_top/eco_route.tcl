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

# Write the routed database, which eco_patch.tcl completes
write_db $::env(RESULTS_DIR)/5_6_eco_route.odb
puts "eco_route.tcl: wrote $::env(RESULTS_DIR)/5_6_eco_route.odb"
