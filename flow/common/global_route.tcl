# GLOBAL ROUTE THAT MAY END CONGESTED
# The flow's own stage routes again after its repair and power recovery, and
# that incremental route stops on any overflow. The top ends its global route
# with a few hundred tracks over and leaves them to the detailed router, so it
# routes here once, with GLOBAL_ROUTE_ARGS, and is repaired after the tree
# only.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
