# Setup repair before the tree, so that placement is judged on the paths that
# the RTL leaves rather than on unsized gates. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# New buffers join the supply nets here, since the flow connects them only at
# the floorplan.
global_connect
estimate_parasitics -placement
