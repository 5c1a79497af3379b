# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
