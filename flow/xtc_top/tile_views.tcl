# Tile views for the top

# One corner a session: with several loaded, the fast view would get the
# slow clock-to-output and hide hold at the top.
# The tile's flow has slow and fast corners, and the typical view takes the
# platform's TT libraries.
source $::env(FLOW_VARS)
set corner $::env(VIEW_CORNER)
set libraries [dict create slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES]
read_db $::env(VIEW_ODB)
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_sdc $::env(VIEW_SDC)

# Estimate the tile's wires from its placement
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Propagate the tile's built tree
# The view's clock-to-register latency is what the top's tree balances to.
# A placed tile without a tree still gives views for synthesis and placement,
# but their latency is the delay of the unbuffered clock nets, over 2 ns, and
# the top's tree must not be built from them.
if {[llength [get_cells -quiet clkbuf_*]]} {
  set_propagated_clock [all_clocks]
  puts "tile_views.tcl: clock tree propagated"
} else {
  puts "tile_views.tcl: no clock tree in $::env(VIEW_ODB)"
}

# Write the timing view
# The source latency is left out, because the top's tree supplies it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xtc_tile_$corner $::env(VIEW_DIR)/xtc_tile_$corner.lib
puts "tile_views.tcl: wrote $::env(VIEW_DIR)/xtc_tile_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/xtc_tile.lef
  puts "tile_views.tcl: wrote $::env(VIEW_DIR)/xtc_tile.lef"
}
