# xtc_tile mean register arrival of core_clk at the slow corner, for the top's clock trim

# The top's tree brings each tile's clock pin to the top registers' mean less the tile's own mean
# register arrival. The tile's slow view gives only the earliest and latest clock tree path, whose
# midpoint (345.1 ps) lay 21 ps below the tile's mean register arrival (366.0 ps in the tile's sign-off
# run xtc_tile_signoff_7), so this session measures the mean on the routed tile, as the sign-off
# helper's mean_clock_arrival does, in func mode with the slow libraries alone.
# Inputs: MEAN_ODB, MEAN_SPEF, MEAN_SDC (the tile's constraints) and MEAN_FILE, the file written.
source $::env(FLOW_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(MEAN_ODB)
read_spef $::env(MEAN_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(MEAN_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# Write the mean in ps, or fail when the tree has no registers
set mean [mean_clock_arrival core_clk]
if {![string is double -strict $mean] || $mean <= 0} {
  error "tile_clock_mean.tcl: no mean register arrival of core_clk in $::env(MEAN_ODB) ($mean)"
}
set handle [open $::env(MEAN_FILE) w]
puts $handle [format %.1f $mean]
close $handle
puts [format "tile_clock_mean.tcl: core_clk registers' mean arrival %.1f ps at the slow corner, written to %s" \
  $mean $::env(MEAN_FILE)]
