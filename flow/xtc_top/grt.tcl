# xtc_top global route, kept with the overflow that the router leaves
#
# Over the tiles the global router counts M6 at half its tracks, as it does
# in every gcell that only a fat via can reach, so a few gcells there stay
# one wire over while the detailed router, which runs the tracks straight
# across, has room (runs/xtc_top_grt_3.rst). The flow's own global-route
# step cannot keep such a route: its later incremental routes stop on the
# overflow (GRT-0116) even when the first one allows it, and its repair
# reroutes every changed net with the congestion rounds, which took four
# minutes for each 1,000 nets. This step routes once, with ten rounds, and
# keeps the result; the detailed route must then end without a violation.
# Slew and timing repair against routed parasitics is left to an ECO on
# the routed database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion

# Timing against the global route's parasitics, for the record
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
