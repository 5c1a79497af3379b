# Unrouted top for flat timing

# Load the database at the slow corner
source $::env(FLOW_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)

# Write the netlist without taps and other cells that have no timing view
source $::env(FLOW_HOME)/scripts/util.tcl
write_verilog -remove_cells [find_physical_only_masters] $::env(PLACED_NETLIST)
puts "placed_top.tcl: wrote $::env(PLACED_NETLIST)"

# Write the placement estimate of the top's parasitics with the platform's wire RC
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
puts "placed_top.tcl: wrote $::env(PLACED_SPEF)"
