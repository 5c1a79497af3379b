# Placed timing and picture

# Expects FLOW_VARS (the flow's vars.tcl) and optionally PLACED_ODB.
source $::env(FLOW_VARS)
set placed $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(PLACED_ODB)]} {
  set placed $::env(PLACED_ODB)
}
set reports $::env(REPORTS_DIR)

# Load the slow corner alone
puts "report_placed.tcl: $placed at the slow corner"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $placed
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report setup slack and the worst paths
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/placed_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/placed_setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
puts "report_placed.tcl: paths in $reports/placed_setup_paths.rpt"

# Draw the placement with the cells and the supply straps
save_image -resolution 0.1 \
  -display_option {Layers/* false} \
  -display_option {Layers/M5 true} \
  -display_option {Nets/* false} \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  -display_option {Instances/* true} \
  -display_option {Misc/Instances/* false} \
  $reports/placed.png
puts "report_placed.tcl: picture in $reports/placed.png"
