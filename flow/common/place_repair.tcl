# Setup repair before the tree, so that placement is judged on the paths that
# the RTL leaves rather than on unsized gates. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
