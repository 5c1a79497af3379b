# Hold ECO on the routed tile

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Read the constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed parasitics and give them to every corner
# A SPEF read once reaches only the first corner, and fast-corner hold would then read several ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc report_hold {label} {
  foreach corner $::env(CORNERS) {
    puts "eco.tcl: hold at $corner, $label"
    report_checks -path_delay min -corner $corner -group_path_count 8 -format end
  }
  report_worst_slack -min
}

report_hold "routed"

# Note every cell and its master, to find what the repair adds or resizes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair hold against the extracted parasitics
# Only hold is repaired: setup met at sign-off, and a setup move could resize cells on clean wires.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Find the added and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco.tcl: [llength $changed] cells added or resized"

# Legalize the changed cells alone
# Every other cell is locked, so that no routed cell moves.
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets globally, then every net again in detail from its guides
# A detailed route over the old wires ran to 500,000 markers in its first pass, so every signal wire is dropped
# and the router starts from the guides, which only the changed nets have new.
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "eco.tcl: $unrouted signal nets unrouted"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database ahead of extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco.tcl: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

# Check hold on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_hold "after the ECO"
report_worst_slack -max
