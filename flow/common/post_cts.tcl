# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
source [file join $::env(COMMON_DIR) scene_slack.tcl]
report_scene_slack "Clock tree before repair"
repair_timing_helper
detailed_placement

# Repair buffers join the supply nets, as after placement.
global_connect
estimate_parasitics -placement
report_scene_slack "Clock tree after repair"
