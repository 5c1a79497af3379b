# xtc_top global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

# Keep the overflow that ten rounds leave
# Over the tiles the router counts M6 at half its tracks, as in every gcell that only a fat via reaches, so a
# few gcells there stay one wire over, where the detailed router runs the tracks straight across
# (runs/xtc_top_grt_3.rst). The detailed route must then end without a violation.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion

# Report timing before any repair
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Write the checkpoint for the repair step
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_route.sdc
