# Setup repair before the tree, so that placement is judged on the paths that
# the RTL leaves rather than on unsized gates. Hold waits for the tree.
if {[info exists ::env(SRAM_WRITE_REACH)]} {
  source [file join $::env(COMMON_DIR) sram_write_registers.tcl]
  detailed_placement
}
estimate_parasitics -placement
source [file join $::env(COMMON_DIR) scene_slack.tcl]
report_scene_slack "Placement before repair"
repair_timing_helper -setup
detailed_placement

# New buffers join the supply nets here, since the flow connects them only at
# the floorplan.
global_connect
estimate_parasitics -placement
report_scene_slack "Placement after repair"
