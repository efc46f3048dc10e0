source [file join [file dirname [info script]] pin_assignment.tcl]

# CLOCK PIN
# The clock pin trades places with bc_symbol, which the partition leaves
# unread, so that it stands at the west end of the pin group, the point of
# the pin edge nearest the tree's root. From the east end, the run to the
# root took 0.57 ns over 1,360 um at slow (run R36's trial).
place_pin -pin_name {clk} -layer Metal2 -location {712.32 0.36} -force_to_die_boundary
place_pin -pin_name {bc_symbol} -layer Metal2 -location {1368.96 0.36} -force_to_die_boundary
