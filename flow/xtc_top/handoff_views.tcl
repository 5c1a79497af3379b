# Hand-off views of the routed top

# Load one corner in this session, because with several loaded the fast view
# gets the slow clock-to-output, which hides hold in the chip.
source $::env(FLOW_VARS)
set corner $::env(HANDOFF_CORNER)
set libraries [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Read the functional constraints of the built tree
# The copy has no set_driving_cell, which write_timing_model would count into
# every arc.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Write the resolved constraints once
if {$corner eq "slow"} {
  write_sdc -no_timestamp $::env(HANDOFF_DIR)/xtc_top_func.sdc
  puts "handoff_views.tcl: wrote $::env(HANDOFF_DIR)/xtc_top_func.sdc"
}

# Write the timing view
# Leave out the source latencies, which the chip's clock tree and its pin
# skew budget supply.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xtc_top_$corner $::env(HANDOFF_DIR)/xtc_top_$corner.lib
puts "handoff_views.tcl: wrote $::env(HANDOFF_DIR)/xtc_top_$corner.lib"

# Write the abstract with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/xtc_top.lef
  puts "handoff_views.tcl: wrote $::env(HANDOFF_DIR)/xtc_top.lef"
}
