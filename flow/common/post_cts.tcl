# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
source [file join $::env(COMMON_DIR) scene_slack.tcl]
report_scene_slack "Clock tree before repair"
repair_timing_helper -setup

# The setup repair's own buffer chains go, and a second pass sizes and swaps
# only, so that it strings no new chain.
source [file join $::env(COMMON_DIR) buffer_chains.tcl]
if {[remove_buffer_chains]} {
  estimate_parasitics -placement
  report_scene_slack "Clock tree without buffer chains"
  repair_timing_helper -setup -skip_buffering
}
repair_timing_helper -hold
detailed_placement

# Repair buffers join the supply nets, as after placement.
global_connect
estimate_parasitics -placement
report_scene_slack "Clock tree after repair"
