# Tile views for the top

# Load one corner in this session, because with several loaded every view gets the slow
# clock-to-output, which hides hold at the top.
source $::env(FLOW_VARS)
set corner $::env(VIEW_CORNER)
set libraries [dict create slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Read the constraints of the built tree without set_driving_cell
# write_timing_model would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Read the routed parasitics
read_spef $::env(VIEW_SPEF)

# Write the timing view
# Leave out the source latency, which the top's tree supplies.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xtc_tile_$corner $::env(VIEW_DIR)/xtc_tile_$corner.lib
puts "views.tcl: wrote $::env(VIEW_DIR)/xtc_tile_$corner.lib"

# Write the abstract with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/xtc_tile.lef
  puts "views.tcl: wrote $::env(VIEW_DIR)/xtc_tile.lef"
}
