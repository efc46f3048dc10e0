# GLOBAL ROUTE THAT MAY END CONGESTED
# The flow's own stage routes again after its repair and power recovery, and
# each of those incremental routes stops on any overflow (GRT-0232, GRT-0116)
# whatever the first call allowed. The top ends its global route with a few
# hundred tracks over and leaves them to the detailed router, so it routes
# here with GLOBAL_ROUTE_ARGS, repairs slew, capacitance, setup and hold on the
# global route's parasitics as the flow's stage does, and routes the changed
# nets again with -allow_congestion. GRT_REPAIR = 0 leaves the repair out
# (run R09 went so to detailed routing, and missed its electrical limits and
# hold at sign-off).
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
source [file join $::env(COMMON_DIR) scene_slack.tcl]
report_scene_slack "Global route before repair"

if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

  # Repair buffers join the supply nets.
  global_connect
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_scene_slack "Global route after repair"
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
